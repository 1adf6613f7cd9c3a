# Donaghadee-PBUF limits from the specification, 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3

[timing]
# Gray pointers, flag arrays and every other crossing or asynchronous input
max_delay_ns = 0.7

# Functional clocks: core_clk at 1.2 GHz, the others as in the 1.0625 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

# 390.625 MHz plus 100 ppm
[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Lanes, west edge, against rx_clk at the pin
[[timing.port]]
name = ["rx*_data*", "rx*_ctrl*"]
modes = ["func"]
input_ns = [0.15, 1.0]
against = "pin"

# Channel ports, east edge
[[timing.port]]
name = ["ch*_data*", "ch*_valid*", "ch*_tag*"]
modes = ["func"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["ch*_ready*"]
modes = ["func"]
input_ns = [0.0, 0.612]

# Fill status, north edge
[[timing.port]]
name = ["fill*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# AHB-Lite, north edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Drivers and loads at every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power that the specification assumes at full access rate, scaled
# from 1.0625 to 1.2 GHz (x 1.1294); sign-off adds it to whatever the
# memories' own Liberty states
[power]
macro_mw.fakeram7_256x256 = 5.65
macro_mw.fakeregfile_64x64 = 1.69
macro_mw.fakeram7_256x32 = 1.13

# Sustained throughput: one cell per lane word, 2.55974 / 0.833333 = 3.0717
# core cycles at the fastest lane clock
[[goal]]
figure = "bench_core_cycles_per_cell"
max = 3.07

# Outline of the 1.0625 GHz grade, kept so that the speed grade is a drop-in:
# die 159.68 x 237.33 um
[[goal]]
figure = "die_area_um2"
max = 37900
