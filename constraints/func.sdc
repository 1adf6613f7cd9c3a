# Functional mode of pbuf

# Find the shared settings beside this file
set constraints_dir [file dirname [file normalize [info script]]]

# Core clock
set core_period 941.176
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks, 390.625 MHz plus 100 ppm
set lane_period 2559.7
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk_$lane -period $lane_period [get_ports "rx_clk\[$lane\]"]
    set_clock_uncertainty -setup 76.8 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
}

# AHB clock
set ahb_period 2000
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional operation keeps scan_mode low, so every test clock mux passes its
# functional clock and every reset synchronizer is in use
set_case_analysis 0 [get_ports scan_mode]

# Functional operation keeps scan_en low, so scan flip-flops take their data
# input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# The tester leaves scan_clk low in functional operation, and the test clock
# muxes do not select it
set_case_analysis 0 [get_ports scan_clk]

source [file join $constraints_dir common.tcl]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Lanes, against the lane clock at the pin
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_inputs [get_ports "rx${lane}_data* rx${lane}_ctrl"]
    set_input_delay -clock rx_clk_$lane -max 1000 $lane_inputs
    set_input_delay -clock rx_clk_$lane -min 150 $lane_inputs
}

# Channel ports
set core_outside [at_mean_arrival core_clk]
set channel_outputs [get_ports {ch*_data* ch*_valid ch*_tag}]
set_output_delay {*}$core_outside -max 612 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs
set_input_delay {*}$core_outside -max 612 [get_ports ch*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ch*_ready]

# Fill status
set_output_delay {*}$core_outside -max 425 [get_ports fill*]
set_output_delay {*}$core_outside -min 0 [get_ports fill*]

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports, on the clock of their chain at a fifth of its period
for {set chain 0} {$chain < 17} {incr chain} {
    if {$chain < 8} {
        set chain_clock rx_clk_$chain
        set chain_period $lane_period
    } elseif {$chain == 8} {
        set chain_clock hclk
        set chain_period $ahb_period
    } else {
        set chain_clock core_clk
        set chain_period $core_period
    }
    set chain_outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_outside [expr {0.2 * $chain_period}] [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max [expr {0.2 * $chain_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings. Every functional clock is asynchronous to the others. Each
# crossing is bounded from the launching flip-flop to its first capture
# flip-flop, clock latency aside, and has no hold check because the capture
# side takes either the old or the new value.

# Gray write pointers, rx_clk_l to core_clk
set gray_write [get_cells *u_core.u_wptr_sync.sync_stage1*]
# Only one bit of a Gray pointer changes at a time, so a bounded skew across the bus keeps the synchronized value one of two neighbours
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $gray_write
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks rx_clk_*] -to $gray_write

# Gray commit pointers, core_clk to rx_clk_l
set gray_commit [get_cells *u_rx.u_rptr_sync.sync_stage1*]
# Only one bit of a Gray pointer changes at a time, so a bounded skew across the bus keeps the synchronized value one of two neighbours
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_commit
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks core_clk] -to $gray_commit

# Flag arrays, rx_clk_l flip-flops through the 64-to-1 multiplexer into the core register
set flag_capture [get_cells *u_core.s1_ctrl*]
# The core reads only entries that the synchronized write pointer has passed, so the selected flag is stable when captured
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $flag_capture
# The selected flag does not change around the capture edge
set_false_path -hold -from [get_clocks rx_clk_*] -to $flag_capture

# Overflow toggles, rx_clk_l to core_clk
set overflow_sync [get_cells *u_core.u_overflow_sync.sync_stage1*]
# A single toggle flip-flop into a two-flop synchronizer; the core clock is faster, so it sees every flip
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $overflow_sync
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks rx_clk_*] -to $overflow_sync

# Reset status of each lane into the core
set lane_status_sync [get_cells *u_core.u_status_sync.sync_stage1*]
# The lane reset status is one level from the reset synchronizer into a two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $lane_status_sync
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks rx_clk_*] -to $lane_status_sync

# Reset status of the core into each lane and into the AHB side
set core_status_sync [get_cells {*u_rx.u_core_status_sync.sync_stage1* *u_regs.u_core_status_sync.sync_stage1*}]
# The core reset status is one level from the reset synchronizer into a two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $core_status_sync
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks core_clk] -to $core_status_sync

# AHB request toggle, hclk to core_clk
set request_sync [get_cells *u_regs.u_request_sync.sync_stage1*]
# A single toggle flip-flop into a two-flop synchronizer; it flips again only after the acknowledge returns
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# AHB acknowledge toggle, core_clk to hclk
set ack_sync [get_cells *u_regs.u_ack_sync.sync_stage1*]
# A single toggle flip-flop into a two-flop synchronizer; it flips only in answer to a new request
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $ack_sync
# The synchronizer resolves whichever value it catches
set_false_path -hold -from [get_clocks core_clk] -to $ack_sync

# AHB request address, direction and write data, held in hclk registers for the core
set request_held [get_cells {*u_regs.request_index* *u_regs.request_write* *u_regs.request_data*}]
# These registers load only before the request toggle flips and hold until the acknowledge returns, so the core reads them stable
set_max_delay 700 -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
# The held request does not change around any core edge at which it is used
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# AHB read data and response, held in core registers for the hclk side
set response_held [get_cells {*u_regs.response_data* *u_regs.response_error*}]
# These registers load only together with the acknowledge toggle, and the hclk side reads them after the synchronized acknowledge
set_max_delay 700 -ignore_clock_latency -from $response_held -to [get_clocks hclk]
# The held response does not change around any hclk edge at which it is used
set_false_path -hold -from $response_held -to [get_clocks hclk]

# Reset pins
set reset_pins [get_ports {rx_rst_n* core_rst_n hresetn}]
# Reset pins are asserted asynchronously, and in functional mode they reach only the reset synchronizers, which release them in step with the clock
set_max_delay 700 -ignore_clock_latency -from $reset_pins
# The reset synchronizers take an asynchronous assertion, so no hold or removal check applies at the pin
set_false_path -hold -from $reset_pins
