include = ["signoff/pbuf_1200.limits.toml", "signoff/bumps.toml"]
name = "pbuf_1200"
design = "$grade/design.json"

[vars]
grade = "build/grade_1200"
layout = "$grade/flow/results/asap7/pbuf/base"
stage = "8_eco"

# Release 2.2, the 1.2 GHz speed grade: the release 1.2 sources with the
# grade's patches, built anew from synthesis, after its second ECO round
[files]
synth = "$grade/synth/pbuf.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[goal]]
figure = "cell_area_um2"
max = 7750

# Power no higher than release 2.0's at the same workload (run 028)
[[goal]]
figure = "power_mw"
max = 109.8935

# Modes, from the grade's constraints
[[mode]]
name = "func"
sdc = ["$grade/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$grade/src/constraints/shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Port budgets that the specification sets for shift mode (Scan) and for the
# scan ports in functional mode: 20% of the chain's own clock period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [20, 20]
output_pct = [0, 20]

# The interrupt joins the AHB outputs (Interface, Ports)
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Crossings, as the specification lists them (Crossings), with the interrupt
# and the register page from release 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_rx.wptr_gray", "u_lane[*].u_core.rptr_gray", "u_lane[*].u_rx.overflow_toggle", "u_regs.request_toggle", "u_regs.ack_toggle", "u_regs.irq_pending", "u_regs.request_clearing"]
reason = "Gray write and commit pointers of the lane buffers, the overflow toggles, the AHB request and acknowledge toggles, the interrupt level and, from release 2.2, the request toggle's clearing flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "hresetn"]
to = ["u_lane[*].u_rst.reset_stage1", "u_lane[*].u_rst.reset_stage2", "u_core_rst.reset_stage1", "u_core_rst.reset_stage2", "u_hrst.reset_stage1", "u_hrst.reset_stage2"]
reason = "reset pins, asserted asynchronously into their domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "hresetn"]
to = ["u_lane[*].u_rst.reset_stage3", "u_core_rst.reset_stage3", "u_hrst.reset_stage3", "u_lane[*].u_core.u_status_sync.sync_stage1", "u_lane[*].u_rx.u_core_status_sync.sync_stage1", "u_regs.u_core_status_sync.sync_stage1"]
reason = "a reset's status asserts asynchronously through the reset synchronizer's clear, and is taken by two more flops in its own domain and by a two-flop synchronizer in each domain that watches it"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.state", "u_regs.hreadyout", "u_regs.hresp"]
reason = "from release 2.2 the hclk side's reset status, which hresetn clears asynchronously through u_hrst.reset_stage2, qualifies the start of a transfer (specification, Control port); at the edge at which hresetn falls a transfer may be taken or not, as at any asynchronous assertion, while the address registers load on the unqualified address phase, so a transfer that is taken is launched whole and performed once"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.reset_stage2", "u_lane[*].u_rst.reset_stage2"]
reason = "reset status of the core and of each lane, into the synchronizers of the domains that watch it"

[[crossing]]
scheme = "qualified"
from = ["u_lane[*].u_rx.flags"]
to = ["u_lane[*].u_core.s1_ctrl"]
reason = "flag array entries are read only after the synchronized write pointer has passed them, and are held until the commit pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_index", "u_regs.request_write", "u_regs.request_data", "u_regs.request_page"]
to = ["u_regs.core_index", "u_regs.core_write", "u_regs.core_data", "u_regs.core_page"]
reason = "AHB request, with its register page from release 1.1, held stable in hclk registers from the request toggle until the acknowledge; copied in the core when the synchronized toggle shows it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "AHB response held stable in core registers from the acknowledge toggle until the next request; taken in hclk when the synchronized acknowledge shows it"

# Inputs that the specification ignores (Control port)
[[allow]]
what = "unread_input"
names = ["haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "the control port decodes address bits 7:0 only, ignores hburst and hprot, and treats IDLE and BUSY alike"

# The grade is a drop-in for release 1.2: outline, ports, pins and pin order
# stay those of the routed release 1.2 layout that make rebuilds. Supply
# pins, which this comparison leaves out, have a check of the project's own.
[frozen]
start = "build/eco_1_2/layout/pbuf.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Committed views, against the ones the closing run builds
[[rebuilt]]
committed = "views_2_2/*.sdc"
built = "build/handoff_2_2/*.sdc"

[[rebuilt]]
committed = "views_2_2/pbuf.lef"
built = "build/handoff_2_2/pbuf.lef"

[[rebuilt]]
committed = "views_2_2/pbuf_*.lib"
built = "build/handoff_2_2/pbuf_*.lib"

[[rebuilt]]
committed = "views_2_2/MANIFEST.sha256"
built = "build/handoff_2_2/MANIFEST.sha256"
