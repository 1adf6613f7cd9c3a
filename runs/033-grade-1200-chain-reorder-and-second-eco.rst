Run 033: the grade's chains reordered in the flow, and a second ECO round on the sign-off's timing
=================================================================================================

This run lays out release 2.1: release 1.2's RTL at 833.333 ps with the
grade's settings, with each scan chain reordered by clock leaf inside the
clock-tree stage, and the ECO in two rounds. It was built from synthesis in
an empty build folder at commit ``e1852d8``, and its second ECO round at
``c10676c``; the views in ``views_2_1/`` come from it.

The reorder
-----------

The swap, the placement-time stitch, the reorder and the walks of the hop
and hold-class reports now share ``flow/scan_procs.tcl``, which does no work
when sourced. The hooks make the calls: ``flow/scan_swap.tcl`` after the
floorplan, ``flow/scan_stitch.tcl`` after global placement (the grade's
``global_place.tcl`` calls the stitch and then the spares), and the grade's
``post_cts.tcl`` calls ``restitch_chains`` once the tree is built, ahead of
the repair. Releases 1.0, 1.1 and 1.2 rebuilt from an empty build folder
with the same database checksums (``8a1a211``, ``fbfce46``, ``ca4bf6f``),
and the grade's placement equals release 2.0's (``66cf7a13``). The 178
spare flops stay plain, placed and off every chain.

::

   Restitch: 11543 of 12156 hops within one leaf
   Restitch: 6 buffers of the old hops removed

The second ECO round
--------------------

The first round is release 2.0's ECO on the flow's extraction. On the
sign-off's timing of its result, setup was +0.7 ps, but one end missed hold
by 0.01 ps at FF (``ch1_ready`` to ``u_slice[1].u_unit.queue_read_index``)
and 127 ends had less than 5 ps. ``make grade-eco-signoff`` now has the
sign-off extract and time that layout (``--only parasitics,slack``, whose
timing may fail there), and runs the same ECO script again on the sign-off's
SS and FF parasitics, writing ``8_eco``. A first version of the round used
the router's own timer on those parasitics. It read the ready ends' hold up
to 3.7 ps under the sign-off's, since it times both corners in one session
and so counts the port budgets and the input drive differently, and it spent
setup down to +0.09 ps while still leaving that end 0.07 ps short. The round
now reads every end's slack from the sign-off's own report
(``timing/func/CORNER/sta.tsv``), moves its timer end by end to those
figures, and adds the ends that the sign-off finds short:

::

   Window ECO: 2604 slacks of 868 ends moved to the sign-off's
   Window ECO: 48 delay cells inserted

It also made 135 threshold-flavour swaps on select gates, and left 36 ends
that no delay cell could lift without taking setup under its 0.3 ps floor.

======================================== ================ ================ ================
Figure                                   Release 2.0      First round      Second round
                                         (run 028)        (``7_eco``)      (``8_eco``)
======================================== ================ ================ ================
Setup, worst (sign-off)                  +2.4 ps          +0.7 ps          +0.4 ps
Hold, func FF, worst (sign-off)          +1.7 ps          -0.01 ps         +1.3 ps
Ends under 5 ps of hold                  47               127              19
Hold buffers                             5,161            4,001            4,001
of them scan shift                       2,812 (54.5%)    1,079 (27.0%)    1,079
ports, crossings, functional             422, 426, 1,501  850, 458, 1,614  850, 458, 1,614
ECO delay cells                          281              186              234
Placed cells, cell area                  47,929,          46,702,          46,750,
                                         7,822.8 um2      7,732.1 um2      7,735.6 um2
======================================== ================ ================ ================

Sign-off figures are from ``signoff run signoff/pbuf_1200.toml --only
parasitics,slack`` on each layout, the hold margins from ``make
grade-hold-margin`` on those runs, the hold buffers from ``make
grade-hold-classes`` and the cells and area from the database, counted as the
sign-off counts them (taps, fill, decaps and macros left out). The hold-buffer
count takes the repair's buffers alone; the ECO's delay cells are listed
apart. As in run 031, the ports class grew by buffers on the lane inputs of
lanes 1 to 7, not on the ready ports.

The 19 ends under 5 ps are all port registers at func FF: the queue and
``cell_out`` registers, and ``ch_data`` registers of channels 1 and 3. Each
lacks the setup for a whole delay cell (about 17.5 ps of setup for 8 ps of
hold), and a flavour step gives too little. The target of 5 ps on every end
is missed after three attempts (the two ready trees of run 032 and this
round); the best figure is this layout's.

A probe on a scratch copy then tried a finer step for the 36 ends that the
round left short: moving the register to another clock leaf of its own
gating branch within 20 um, kept where its hold rose, its setup kept the
0.3 ps floor and its own launches kept their targets. It moved 7 ``ch_data``
registers, each by less than 1.1 ps of hold, and found no leaf for the queue
registers of channels 1 and 3, which were 4.1 to 4.8 ps short on the
router's figures. The probe's script was not kept, and its layout was not
signed off.

The hold repair margin
----------------------

``make grade-hold-gap`` on the first round's layout against the sign-off's
timing of it reads the widest gap by which the sign-off is more pessimistic
than the flow at 3.4 ps (scan, FF), against 3.3 ps on the first routed 2.0
layout, so the margin of 9 ps (5 ps plus the gap) stays.

::

   FF     scan           9405     -3.4     -0.5      1.2        12.4            12.2
   FF     ready ports    1052     -0.2      2.5      6.8        -3.4            -0.0

Not checked here: the whole sign-off, power and the own checks, which the
closing run gives.
