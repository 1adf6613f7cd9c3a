Run 036: the second ECO round with a setup floor of 1.5 ps
==========================================================

Run 035's layout missed setup by up to 1.0 ps at 9 ends after the second ECO
round, whose threshold-flavour swaps keep setup at the 0.3 ps floor through
each end's offset to the sign-off, an offset read from the end's worst
path. This run repeated that round alone on a copy of run 035's build, from
the same first-round layout and the same sign-off timing of it, with
``PBUF_SIGNOFF_ECO_SETUP_FLOOR = 1.5`` given on the command line, merged its
GDS and ran ``signoff run signoff/pbuf_1200.toml --only parasitics,slack``
on it:

::

   Window ECO: 10 delay cells inserted
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  slack        39 of 39 items passed, 394 s
   figures: period_ns=0.83333 setup_slack_ns=0.002098 hold_slack_ns=0.000721

============================== ================ ================
Figure                         Run 035          Run 036
                               (floor 0.3 ps)   (floor 1.5 ps)
============================== ================ ================
Swaps, delay cells, ends left  62, 4, 5         48, 10, 12
Setup, worst (sign-off)        -1.0 ps, 9 ends  +2.1 ps
Hold, func FF, worst           +0.7 ps          +0.7 ps
Ends under 5 ps of hold        8                9
Placed cells, cell area        46,629,          46,635,
                               7,719.6 um2      7,720.1 um2
============================== ================ ================

The floor of 1.5 ps is now the flow's setting (``grade_1200/6_flow.patch``),
and ``views_2_1/`` holds this layout's views, written by ``make grade-handoff
grade-handoff-update`` on the copy. The rest of the sign-off, the own checks,
power and the Gray report were not run on this layout; ``views_2_1/gray_buses.rst``
and the ``reports/*_2_1.txt`` files are still run 035's. The closing run of all
four releases from a clean checkout, which rebuilds this layout and must
match the views' manifest, and the release run are still to come.
