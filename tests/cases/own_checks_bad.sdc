# Constraints of the own checks' bad case

create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
create_clock -name rx_clk_0 -period 2559.7 [get_ports {rx_clk[0]}]
set_clock_uncertainty -setup 76.8 [get_clocks rx_clk_0]

# Crossings bounded as in the functional constraints
set gray_write [get_cells *u_core.u_wptr_sync.sync_stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_0] -to $gray_write
set_false_path -hold -from [get_clocks rx_clk_0] -to $gray_write
set gray_commit [get_cells *u_rx.u_rptr_sync.sync_stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_commit
set_false_path -hold -from [get_clocks core_clk] -to $gray_commit
set flag_capture [get_cells *u_core.s1_ctrl*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_0] -to $flag_capture
set_false_path -hold -from [get_clocks rx_clk_0] -to $flag_capture

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
