# Scan shift mode of pbuf

# Find the shared settings beside this file
set constraints_dir [file dirname [file normalize [info script]]]

# Shift clock
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode raises scan_mode, so every test clock mux passes scan_clk and
# every reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_mode]
# Shift mode raises scan_en, so scan flip-flops take their scan input and the
# clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the tester shifts, and the test
# clock muxes do not select them
set_case_analysis 0 [get_ports {rx_clk* core_clk hclk}]
# The tester holds every reset pin high while it shifts, because the bypassed
# reset synchronizers pass the pins straight to the registers
set_case_analysis 1 [get_ports {rx_rst_n* core_rst_n hresetn}]

source [file join $constraints_dir common.tcl]

# The tester drives inputs and strobes outputs a fifth of the period away from
# the edge of scan_clk, counted like every port budget from the mean clock
# arrival at the registers
source /opt/signoff/sdc.tcl
set tester_delay [expr {0.2 * $scan_period}]
set tester_outside [at_mean_arrival scan_clk]

# Chain ports
set_input_delay {*}$tester_outside $tester_delay [get_ports scan_in*]
set_output_delay {*}$tester_outside -max $tester_delay [get_ports scan_out*]
set_output_delay {*}$tester_outside -min 0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {rx*_data* rx*_ctrl ch*_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set functional_outputs [get_ports {ch*_data* ch*_valid ch*_tag fill* hrdata* hreadyout hresp}]
set_input_delay {*}$tester_outside $tester_delay $functional_inputs
set_output_delay {*}$tester_outside -max $tester_delay $functional_outputs
set_output_delay {*}$tester_outside -min 0 $functional_outputs
