# Floorplan that breaks the targets, for the floorplan check's own test.
# Planted faults: a square core, a row 8.1 um wide, a row through the queue
# table's keep-out, a buffer in a slice memory's keep-out, lane 3 buffer and
# slice 1 memory in the wrong orientation, rx0_data[0] on the east edge,
# core_clk on the west edge, chain 0 through rx_clk_0 and hclk flops, no
# chains 1 to 16, a plain flop, a signal wire on M8 and a supply strap on M7.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251100 251100 ) ;
ROW ROW_lane asap7sc7p5t 2160 120150 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_narrow asap7sc7p5t 32520 120420 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_table asap7sc7p5t 143580 125010 N DO 556 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_lane\[0\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 3584 ) N ;
    - u_lane\[1\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 34431 ) N ;
    - u_lane\[2\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 65279 ) N ;
    - u_lane\[3\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 96126 ) FN ;
    - u_lane\[4\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 126974 ) N ;
    - u_lane\[5\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 157821 ) N ;
    - u_lane\[6\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 188669 ) N ;
    - u_lane\[7\].u_eb.u_ram fakeregfile_64x64 + FIXED ( 22160 219516 ) N ;
    - u_slice\[0\].u_unit.u_mem.u_ram fakeram7_256x256 + FIXED ( 165940 4160 ) N ;
    - u_slice\[1\].u_unit.u_mem.u_ram fakeram7_256x256 + FIXED ( 199190 4160 ) N ;
    - u_slice\[2\].u_unit.u_mem.u_ram fakeram7_256x256 + FIXED ( 165940 162940 ) N ;
    - u_slice\[3\].u_unit.u_mem.u_ram fakeram7_256x256 + FIXED ( 199190 162940 ) FN ;
    - u_dispatch.u_qtab.u_ram fakeram7_256x32 + FIXED ( 153580 104550 ) N ;
    - u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 20250 ) N ;
    - u_lane\[0\].u_rx.in_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 20250 ) N ;
    - u_regs.request_index\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 240030 ) N ;
    - u_dispatch.pick\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 120150 ) N ;
    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 175940 3240 ) N ;
END COMPONENTS
PINS 8 ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 17584 ) N ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 251100 17584 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 130000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 20000 251100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 70000 251100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 71000 251100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 72000 251100 ) N ;
    - ch0_data[0] + NET ch0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 251100 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 8160 2160 ) ( * 248940 )
      NEW M7 544 + SHAPE STRIPE ( 60000 2160 ) ( * 248940 ) ;
END SPECIALNETS
NETS 10 ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ CLK ) ( u_lane\[0\].u_rx.in_q\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_regs.request_index\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_dispatch.pick\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_a ( u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ QN ) ( u_lane\[0\].u_rx.in_q\[1\]$_DFF_P_ SI ) ( u_dispatch.pick\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - chain_b ( u_lane\[0\].u_rx.in_q\[1\]$_DFF_P_ QN ) ( u_regs.request_index\[0\]$_DFFE_PP_ SI ) ( _100_ A ) + USE SIGNAL ;
    - scan_out[0] ( u_regs.request_index\[0\]$_DFFE_PP_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ SE ) ( u_lane\[0\].u_rx.in_q\[1\]$_DFF_P_ SE ) ( u_regs.request_index\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - rx0_data[0] ( PIN rx0_data[0] ) ( u_lane\[0\].u_rx.in_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M8 ( 251100 17584 ) ( 10000 * ) ;
    - ch0_data[0] ( PIN ch0_data[0] ) ( _100_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
