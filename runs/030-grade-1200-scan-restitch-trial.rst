Run 030: the grade's scan chains restitched after the tree (trial)
==================================================================

A trial on a scratch copy of release 2.0's build, after the release: it
asks whether the largest class of hold buffers in the grade, scan shift,
falls when chain neighbours share a clock leaf. Release 2.0 is unchanged;
the trial's layout is not in the repository, and this record holds what it
gave.

The cause
---------

``make grade-scan-hops GRADE_HOLD_DB=7_eco.odb`` (``flow/grade/scan_hops.tcl``)
on release 2.0's routed database, as run 028 built it, follows every scan
input back to its scan flop and compares the two flops' clock leaf nets:

::

   Scan hops within one clock leaf      4740,   379 buffers
   Scan hops across clock leaves        7416,  2482 buffers
   Scan hops from a scan input port       17,    25 buffers

The stitch orders each chain by place, in bands of 10 um, before the tree
exists, so 61% of the hops join flops on two different leaves. Those hops
carry 86% of the buffers and inverters on the scan paths: one hop in three
across leaves has one or more, against one in thirteen within a leaf. The skew
between leaves, not the flops' own hold, is what the buffers pay for.

The trial
---------

``flow/grade/scan_restitch.tcl`` restitches each chain once the tree is
built, ahead of the timing repair: each chain keeps its flops, its ports and
its last flop off a synchronizer's first stage, and takes the flops leaf by
leaf, the leaves in a serpentine of their drivers' places. The copy's
``flow/post_cts.tcl`` sourced it just ahead of the line that sources
``modes.tcl``; ``make grade-cts grade-final grade-eco`` then ran the tree,
repair, routing, finishing and the ECO with the grade's settings unchanged.
Two runs of it gave the same databases (SHA-256 ``ab0df600`` after the tree,
``b0fea5e2`` after the ECO).

::

   Restitch: 11543 of 12156 hops within one leaf

==================================== ================ ================
Figure                               Release 2.0      Trial
                                     (run 028)
==================================== ================ ================
Hold buffers after the tree          3,251            2,110
of them scan shift                   1,291 (39.7%)    63 (3.0%)
Hold buffers, routed, after the ECO  5,161            4,046
scan shift                           2,812 (54.5%)    1,078 (26.6%)
ports                                422              819
crossings                            426              478
functional                           1,501            1,671
Scan hops within one leaf            4,740 (379       11,543 (982
                                     cells)           cells)
Scan hops across leaves              7,416 (2,482     613 (148 cells)
                                     cells)
Placed cells, cell area              47,929,          46,676,
                                     7,823 um2        7,728 um2
Global routing, detailed routing     41 edges, all    46 edges, all
                                     free; 0          free; 0
ECO                                  859 ends, 281    866 ends, 157
                                     delay cells      delay cells
Setup, func, SS (sign-off)           +2.4 ps          +2.5 ps
Hold, func, FF (sign-off)            +1.7 ps          -1.4 ps, one end
Hold, shift, FF (sign-off)           +12.0 ps         +11.9 ps
==================================== ================ ================

Hold buffers by class come from ``make grade-hold-classes``, the placed
cells and area of the trial from its database with taps, fill, decaps and
macros left out (counted so, release 2.0's database gives the sign-off's
47,929 cells and 7,822.8 um2),
and the timing from ``signoff run signoff/pbuf_1200.toml --only
parasitics,slack`` on the trial's layout in its own folder.

The restitch took 1,734 scan-shift buffers out of the routed layout, a
third of all its hold buffers, and scan shift is no longer the largest
class; the other classes grew by 619, so the total fell by 1,115 (22%).
Shift hold at FF stayed at +11.9 ps. The sign-off failed on one end:
``ch1_ready`` to ``u_slice[1].u_unit.cell_out`` misses hold by 1.4 ps at
FF. The ECO had listed it as missed (7.0 ps short of its target on the
flow's extraction, with setup through the delay cell falling from 14.8 to
-1.8 ps), as a port register's narrow window did in run 026. The ports class
grew by 397; why was not analysed.

What it means
-------------

The fix of the scan class at its cause works as the analysis says, but the
restitched layout does not close on its own: it needs its port group closed
again (the ECO's setting, or the channel 1 port registers' clock branch)
before it could be signed off. It would then replace release 2.0's layout
with new views and a new closing run. It is not in release 2.0, whose scan
class stays the largest, and the restitch stays a script outside the flow.
