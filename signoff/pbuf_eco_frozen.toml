# Written by scripts/frozen_table.py from the list of changes that the
# release 1.1 ECO stage writes (build/eco/layout/changes.txt); make
# frozen-check compares it with a fresh one.
[frozen]
start = "build/flow/results/asap7/pbuf/base/7_eco.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.irq_status*", "u_regs.irq_enable*", "u_regs.core_page*", "u_regs.request_page*", "u_regs.access_page*", "u_regs.u_irq_sync.sync_stage2*", "u_regs.u_irq_sync.sync_stage1*", "u_regs.irq_pending*", "spare_*_dff*", "irq", "scan_clk"]
reason = "the ECO removes 0 cells of the replaced logic and adds 176 flops, its own on 10 leaves of the core and hclk trees (clknet_leaf_90__13735_, clknet_leaf_88__13735_, clknet_leaf_85__13735_, clknet_leaf_89__13735_, clknet_leaf_84__13735_, clknet_leaf_91__13735_, clknet_leaf_1__18519_, clknet_leaf_0__18519_, clknet_leaf_2__18519_, clknet_leaf_86__13735_) and the spares' with their clocks tied off; it adds the port irq on the north edge, which becomes the neighbour of the next pin there, and 3942 filler cells give way to its cells"
