# Scan chains that end on first stages, for the floorplan check's own test.
# Planted faults: chain 1 ends on a lane's synchronizer first stage
# (sync_stage1) and chain 8 on the reset status's first stage
# (reset_stage3); the floorplan around them is that of the check's other bad
# input, and no other chain is present.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251100 251100 ) ;
ROW ROW_lane asap7sc7p5t 2160 120150 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_narrow asap7sc7p5t 32520 120420 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_table asap7sc7p5t 143580 125010 N DO 556 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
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
    - u_lane\[1\].u_fifo.sync_stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 50250 ) N ;
    - u_regs.request_index\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 240030 ) N ;
    - u_hrst.reset_stage3$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 240030 ) N ;
END COMPONENTS
PINS 7 ;
    - rx_clk[1] + NET rx_clk[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 48431 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 20000 251100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 70000 251100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 71000 251100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 72000 251100 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 73000 251100 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 74000 251100 ) N ;
END PINS
NETS 8 ;
    - rx_clk[1] ( PIN rx_clk[1] ) ( u_lane\[1\].u_fifo.sync_stage1\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_regs.request_index\[0\]$_DFFE_PP_ CLK ) ( u_hrst.reset_stage3$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane\[1\].u_fifo.sync_stage1\[0\]$_DFF_P_ SE ) ( u_regs.request_index\[0\]$_DFFE_PP_ SE ) ( u_hrst.reset_stage3$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane\[1\].u_fifo.sync_stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_lane\[1\].u_fifo.sync_stage1\[0\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regs.request_index\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain_h ( u_regs.request_index\[0\]$_DFFE_PP_ QN ) ( u_hrst.reset_stage3$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[8] ( u_hrst.reset_stage3$_DFF_P_ QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
