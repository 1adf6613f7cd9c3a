Run 006: wider output strip
===========================

With the 22.5 um output strip the channel ports meet timing after placement,
and one path fails, by -44.0 ps (TNS -44.0 ps):

::

   u_lane[0].u_core.word_valid (lane 0, south-west)
     INVx4, AND4x1, AND5x1, AND3x1, AND3x2   (aligner: all lanes valid)
     rebuffer, load_slew buffers             (wire to mid-height)
     AO32x1, AND5x1
   -> u_dispatch.slot_valid                  slack -44.0 ps (VIOLATED)

This is cycle 3 of the pipeline: the aligner's decision over all eight lanes,
whose stage-2 registers span the whole west edge, reaches the dispatcher in
the middle of the block in one cycle. The placement meets the trial netlist's
bar of -47 ps. The cause is the RTL's cycle budget, and the specification
allows up to three flight registers, so a register between the lanes and the
aligner is the fix to weigh before the clock tree.

================== ============
Item               Result
================== ============
Placed cells       40,577 (and 5,791 taps)
Cell area          7,257 um2, 35.7% of the rows
SLVT               8.3% of instances, taps not counted
Scan chains        17, of 85 to 1,345 flops
Floorplan check    passed
Equivalence        placed netlist with chains equal to the RTL
================== ============

The placed netlist was proved equal to the RTL with ``scan_en`` held low, and
a scan flush passed through all 17 chains of it. The project's timing checks
(``make own-checks``) on this placement, with ideal clocks and wires estimated
from the placement, gave:

=============================== ================= =================
Item                            Worst             Limit
=============================== ================= =================
Gray bus delay, launch to sync  163.5 ps          700 ps
Gray bus spread                 43.4 ps           250 ps
Flag read delay                 465.1 ps (lane 7) 700 ps
Flag read spread                142.9 ps (lane 1) 250 ps
Synchronizer first-stage slack  595.7 ps          470 ps or more
Clock insertion and skew        no tree (fails)   350 ps, 80 ps
=============================== ================= =================

Hold, routing and the clock tree were not run.
