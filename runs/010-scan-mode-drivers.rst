Run 010: drivers of the scan_mode tree
======================================

Run 009 left one sign-off failure, the slew of the inverted ``scan_mode``
at the test clock multiplexers:

::

   fail slew/func/SS: 24 pins over; worst _56200_/A1 0.3614 ns (at most 0.32),
   _35730_/A1 0.3614 ns (at most 0.32)

``_35729_``, an INVx1, drives this net to the A1 pin of every test clock
multiplexer and reset bypass, 14 pins spread over the north and west edges.
Since the tree is marked dont-touch so that repair keeps it, repair could not
size it either. ``flow/cts.tcl`` now makes every cell of the ``scan_mode``
and ``scan_en`` trees that drives more than four pins an x8 of its own
threshold voltage before it marks them.

Sign-off (slack, electrical and clocks) on the routed DEF:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       37 of 37 items passed
   figures: period_ns=0.94118 setup_slack_ns=0.018166 hold_slack_ns=0.010276

The worst setup path runs from ``ch1_ready`` to the port registers of slice 1
(``u_slice[1].u_unit.ch_data[232]``), 18.2 ps to spare at SS. The worst hold
is 10.3 ps at FF, from ``hwdata[27]`` to ``u_regs.request_data[27]``.

============================== ============= ============= =============
Item                           SS            TT            FF
============================== ============= ============= =============
Setup WNS, functional mode     +18.2 ps      +106.3 ps     +148.2 ps
Hold WNS, functional mode      +29.2 ps      +18.0 ps      +10.3 ps
Setup WNS, shift mode          +6958 ps      +7191 ps      +7316 ps
Hold WNS, shift mode           +33.1 ps      +18.0 ps      +10.7 ps
============================== ============= ============= =============

The flow's own figures, on its own extraction and the functional mode alone,
are close to these at FF and 3.6 ps short of them at SS:

==================== ================= ================= =================
Stage                Setup SS          Setup FF          Hold, worst
==================== ================= ================= =================
Clock tree           +8.5 ps           +138.2 ps         +6.6 ps (FF)
Global routing       +5.1 ps           +138.8 ps         +8.3 ps (FF)
Final                +14.6 ps          +145.2 ps         +8.9 ps (FF)
==================== ================= ================= =================

TNS is 0 at every stage. The clock tree and global routing rows use the
flow's wire estimates, the final row the flow's extraction.

Clocks on the routed design, midway between early and late arrivals at SS
(``make -f tools/layout.mk flow-clocks CLOCK_DB=6_final.odb CLOCK_EXTRACT=1``):

::

   Clock       Sinks Macros  Min (ps)      Mean       Max      Skew
   core_clk    10771     13     297.0     306.6     315.8      18.7
   hclk           87      0     135.0     135.9     136.6       1.6
   rx_clk_0      166      1     137.8     139.2     145.7       7.9
   rx_clk_2      166      1     130.6     131.8     134.0       3.4
   rx_clk_7      166      1     124.9     125.7     134.5       9.5

Sign-off puts the mean arrival of ``core_clk`` at SS at 310 ps, the
largest clock slew at 28 ps and the largest port skew at 96 ps. Its skew
figure, 151 ps, is the widest spread of one clock over both modes and all
corners, and which clock gives it was not looked up.

The project's timing-target check (late arrivals) gives 343.6 ps and 20.2 ps
for ``core_clk`` and at most 159.2 ps and 9.6 ps in the lanes, and passes all
195 of its items.

================================= =============
Item                              Result
================================= =============
Cells                             48,119
Cell area                         7,830 um2
Clock buffers                     462, of them 21 macro clock buffers
Port buffers                      28
Hold buffers                      6,961, of them 5,236 after the tree
Global routing overflow           3 edges over the adjusted capacity, all with free tracks
Router violations                 0
SLVT                              1.6% of instances
================================= =============

The layout was made from the netlist of run 006. Not run here: the other
sign-off checks (placement, routing, DRC, LVS, IR drop and the rest), and an
equivalence check of the routed netlist.
