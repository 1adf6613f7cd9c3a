Run 027: the grade's layout
===========================

Two changes on run 026: clock wires with a non-default rule on every level
above the leaves (``PBUF_CLOCK_NDR = full``), aimed at the core tree, and a
rescue floor of -1 ps in the ECO, since on run 026's routed database the
sign-off read the ready paths' setup at least 3.1 ps above the flow. The
trees, routing, finishing and ECO ran again from run 026's placement, and
this layout is the one that ``views_2_0`` and the closing run hold.

Layout
------

Global routing: 41 gcell edges over the adjusted capacity, all with free
tracks, so no overflow. Detailed routing and the ECO's routing: no
violation. The ECO found no test-control driver over the slew limit and no
output port to buffer, and then took 859 hold ends under target:

::

   Window ECO: 859 hold ends under target
   Window ECO: 281 delay cells inserted
   714 gates slowed by one threshold flavour, 12 rescues, 314 ends left under target

Sign-off timing
---------------

``signoff run signoff/pbuf_1200.toml --only parasitics,slack`` passed setup
and hold in both modes at SS, TT and FF:

================================ ======================= =================
Item                             Run 024                 Run 027
================================ ======================= =================
Setup, func, SS                  +3.3 ps                 +2.4 ps
Hold, func, FF                   -7.6 ps (6 ends)        +1.7 ps
Hold, func, SS                   -7.5 ps                 +16.1 ps
Hold, shift, FF                  +10.4 ps                +12.0 ps
Port registers under 5 ps of     --                      47 of 1,052 (FF)
hold
================================ ======================= =================

Every hold end off the ready ports keeps 5 ps or more at sign-off. 47 port
registers keep 1.7 to 5 ps at FF: their windows hold no more. A port
register's window at sign-off is 15 to 30 ps as a sum of setup at SS and
hold at FF, and a step of the fastest delay cell costs 17.5 ps at SS for
about 8 ps at FF.

Port windows after the ECO (``make grade-port-window`` on the flow's
extraction, ps; compare run 024):

::

   Port       Group              Count  Longest SS     Late SS        Setup  Shortest FF  Late FF      Hold
   ch0_ready  queue_write_index      1  103.6           -54.2           7.7   41.2         25.1         1.1
   ch1_ready  ch_data              256  102.1..133.4   -55.7..-48.7    -2.6  44.5..56.2   26.7..33.1   -2.1
   ch2_ready  queue_count            2  111.5..112.8   -50.8..-50.7    -0.8  44.0..47.1   28.8..29.0    0.1
   ch3_ready  ch_data              256  102.8..135.2   -50.8..-47.7    -1.3  47.2..57.3   29.1..34.0    0.5
   Worst setup -2.6 ps at u_slice[1].u_unit.ch_data[17]
   Worst hold  -2.1 ps at u_slice[1].u_unit.ch_data[20]

The flow's extraction reads each end 2 to 4 ps worse than the sign-off, as
run 026 measured.

Own checks
----------

``make grade-checks``: 198 items passed (Gray buses, synchronizer first
stages, insertion and skew of every clock, SLVT share, utilization), the
reset check, the scan flush through all 17 chains (and its failing cases at
chain 9), the floorplan and scan check, the pin orders equal to release
1.2's, the exceptions page, and the supply pins (58 shapes equal to release
1.2's abstract).

=============================== ============ ============ =========
Figure                          Run 026      Run 027      Limit
=============================== ============ ============ =========
Core insertion, routed          325.7 ps     325.5 ps     350 ps
                                                          (324.1
                                                          planned)
Core skew                       61.1 ps      61.0 ps      80 ps
Lane trees, insertion and skew  --           153.1 ps,    350, 80 ps
                                             37.2 ps at
                                             worst
Gray bus delay and spread       --           562.5 ps,    700, 250 ps
                                             171.8 ps
Synchronizer first stages       --           585.4 ps     416.7 ps
SLVT share                      5.2%         5.1%         28%
                                                          (20%
                                                          planned)
Utilization, placed             --           59.1%        --
Hold buffers                    5,119        5,161        --
=============================== ============ ============ =========

The wide clock wires gave 0.2 ps. The core tree stays 1.4 ps over release
1.2's 324.1 ps after the two attempts aimed at it (the clock ports' buffers
and the wide wires), so that planned figure is listed as open; the limit of
350 ps is met. The tree has six buffer levels after the test clock multiplexer, with
fan-outs of 1, 3, 3, 12, 13 and about 42, and its root buffer drives one
load over the long wire from the multiplexer to the middle of the die.

Hold buffers by class: scan shift 2,812 (54.5%), ports 422, crossings 426,
functional 1,501. Scan shift is the largest class since run 025, and its
cause, chain neighbours on different branches of the tree, is listed as
open.
