Run 037: the grade's power, with threshold flavours raised where setup allows
============================================================================

Run 035 missed the power goal of release 2.1 by 0.02 mW: 109.914 mW at the
workload against release 2.0's 109.8935 mW. This run reads where the power
went, adds a power step to the second ECO round, and times and measures its
result with the sign-off.

The cause
---------

The sign-off's per-instance power tables of run 029 (release 2.0's release
run, on run 028's layout) and run 035 were summed by kind of cell:

======================================== ============ ============ =========
Kind                                     Run 029 (mW) Run 035 (mW) Change
======================================== ============ ============ =========
Memories (Liberty part)                  52.655       52.656       +0.001
Clock-sized buffers and inverters        3.809        3.865        +0.055
Repair buffers                           2.430        2.418        -0.012
Other logic                              3.472        3.460        -0.012
Registers                                10.278       10.266       -0.012
======================================== ============ ============ =========

The clock tree has nearly the same cells in both (234 ``BUFx12`` SLVT
against 233); most of the rise is in large buffers that timing repair
placed on data nets (twelve RVT ``BUFx16f`` in run 035 against one), so it follows from repair's choices on a new layout and
not from the reorder. Outside the memories, leakage is 0.054 mW, 0.041 mW of
it in SLVT cells. A scratch estimate on the sign-off's own activity of run
035 (a timer session outside the repository, not kept) put the most that
threshold flavours alone could save at 0.044 mW, with every logic cell off
the clock network at RVT, regardless of timing.

The change
----------

The second ECO round (``flow/grade/eco.tcl``, on the sign-off's extraction
of the first round's layout) ends with a power step: each logic cell off the
clock network, other than registers, clock gates and spares, whose paths all
keep at least ``PBUF_SIGNOFF_ECO_VT_MARGIN`` = 20 ps of setup after the
change takes the next higher flavour (SLVT to LVT, then LVT to RVT in a
second pass). The flavours of one cell share a layout, so no wire changes.
A path under the margin keeps all its cells, and hold only grows on the
changed cells' paths.

The run
-------

On the copy of run 035's build that run 036 used, the second round ran
again from the same first-round layout and sign-off timing, with the step,
as ``8_vt``; then ``signoff run signoff/pbuf_1200.toml --only
parasitics,slack,power -D stage=8_vt`` at 8 threads:

::

   Window ECO: 10 delay cells inserted
   Power ECO: 832 cells from SLVT to LVT, 3125 from LVT to RVT, 273 kept at the margin of 20.0 ps
   Power ECO: worst hold of the ECO's ends 0.73 ps before, 0.73 ps after
   PASS  parasitics
   PASS  slack
   PASS  power        12 of 12 items passed, 481 s
   figures: power_mw=109.88 period_ns=0.83333 setup_slack_ns=0.00045 hold_slack_ns=0.000703

==================================== ================ ================
Figure                               Run 036          Run 037
                                     (no power step)  (power step)
==================================== ================ ================
Cells changed in flavour             --               3,196 (761 twice)
Power at the workload (goal 109.894) not run          109.876 mW
Setup, worst (func SS)               +2.1 ps          +0.45 ps
Hold, worst (func FF)                +0.7 ps          +0.70 ps
Placed cells, cell area              46,635, 7,720.1  the same cells
==================================== ================ ================

The power goal is met, by 0.017 mW. Setup fell by 1.65 ps on the ready path
``ch1_ready`` to ``u_slice[1].u_unit.ch_data[229]``, although every cell
and every delay of that path is the same in both runs: the sign-off counts
the ready ports' input delay from the register nearest the mean clock
arrival, and that register changed from
``u_lane[6].u_core.u_wptr_sync.sync_stage2[0]`` (0.3077 ns at SS) to
``u_regs.core_data[8]`` (0.3094 ns). The data path's cells kept their
flavours; why the register nearest the mean changed was not found.

Two variants were tried on the same layout:

- A check that a change takes no slack under the margin from the cell's
  input drivers (``ada08ea``) chose the same 3,196 cells, with a DEF equal
  byte for byte, so this run's figures stand for it. It is the flow's code.
- Keeping every cell on a path from or to a port (6,996 cells) changed only
  1,119 cells, and the scratch estimate put its saving at 0.028 mW against
  0.038 mW, too little margin on the goal; it is not in the flow.

The step is the flow's setting (``b066d31``, ``ada08ea``). The closing run
builds the grade with it from a clean checkout.

The ports class of hold buffers
-------------------------------

The hold-class report of the final layout (``reports/hold_classes_2_1.txt``,
whose hold buffers are run 036's, since the power step adds none) puts 418
of the ports class's 819 buffers on the lane data registers
``u_lane[*].u_rx.data_q``, one a register, and 289 on the ``hrdata``
outputs. Until this run the report counted each escaped bus bit of a
register as a target of its own, so its six largest targets hid these 418;
the script now counts a bus as one target. Release 2.0's report
(``tests/cases/hold_classes_2_0.txt``, written before the mend) has 422
buffers in the class, 315 of them on its six largest targets (256 on
``hrdata``), so at most 107 sat on the lane registers. The lane data inputs carry a fixed minimum input delay of 150 ps
on their lane clock, with no reference register. Each of the 418 sits between the
port's input buffer and the register's data input. At the sign-off, the 512
data inputs of those registers keep at least 66.0 ps of hold at func FF
(mean 70.5 ps) in release 2.0 (run 029) and 69.0 ps (mean 78.6 ps) in this
run, far above the flow's 9 ps repair margin, so the sign-off does not need
the buffers. A session that times the routed layout as the ECO does, both
corners loaded, also reads one such input without a buffer
(``u_lane[3].u_rx.data_q[5]``) at 69.3 ps at FF. Why the flow's hold
repair reads these inputs under its margin was not found.
