diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -62,7 +62,7 @@
 # AHB-Lite
 set ahb_outside [at_mean_arrival hclk]
 set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
-set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
+set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
 set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
 set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
 set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
@@ -147,13 +147,27 @@
 # The synchronizer resolves whichever value it catches
 set_false_path -hold -from [get_clocks core_clk] -to $ack_sync
 
+# Interrupt, core_clk to hclk
+set irq_sync [get_cells *u_regs.u_irq_sync.sync_stage1*]
+# A single core flip-flop into a two-flop synchronizer; irq is a level, so a change caught one hclk cycle late only delays it by that cycle
+set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $irq_sync
+# The synchronizer resolves whichever value it catches
+set_false_path -hold -from [get_clocks core_clk] -to $irq_sync
+
 # AHB request address, direction and write data, held in hclk registers for the core
 set request_held [get_cells {*u_regs.request_index* *u_regs.request_write* *u_regs.request_data*}]
-# These registers load only before the request toggle flips and hold until the acknowledge returns, so the core reads them stable
+# These registers load on the edge that flips the request toggle and hold until the acknowledge returns, so the core reads them stable
 set_max_delay 700 -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
 # The held request does not change around any core edge at which it is used
 set_false_path -hold -from $request_held -to [get_clocks core_clk]
 
+# AHB register page, held in an hclk register beside the request address
+set page_held [get_cells *u_regs.request_page*]
+# The page bit loads with the request address on the edge that flips the request toggle, and the core copies it with the address
+set_max_delay 700 -ignore_clock_latency -from $page_held -to [get_clocks core_clk]
+# The held page bit does not change around any core edge at which it is used
+set_false_path -hold -from $page_held -to [get_clocks core_clk]
+
 # AHB read data and response, held in core registers for the hclk side
 set response_held [get_cells {*u_regs.response_data* *u_regs.response_error*}]
 # These registers load only together with the acknowledge toggle, and the hclk side reads them after the synchronized acknowledge
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -38,7 +38,7 @@
 
 # Functional ports
 set functional_inputs [get_ports {rx*_data* rx*_ctrl ch*_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
-set functional_outputs [get_ports {ch*_data* ch*_valid ch*_tag fill* hrdata* hreadyout hresp}]
+set functional_outputs [get_ports {ch*_data* ch*_valid ch*_tag fill* hrdata* hreadyout hresp irq}]
 set_input_delay {*}$tester_outside $tester_delay $functional_inputs
 set_output_delay {*}$tester_outside -max $tester_delay $functional_outputs
 set_output_delay {*}$tester_outside -min 0 $functional_outputs
