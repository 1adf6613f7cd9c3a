Run 024: the 1.2 GHz grade routed on the release 1.2 RTL
========================================================

The grade's layout of run 022 (release 1.2 RTL, spare groups, 833.333 ps) was
routed, finished and given the released electrical ECO (``flow/eco.tcl``),
then timed by the sign-off (``--only parasitics,slack,clocks,electrical``)
and by the flow's own extraction. Global routing left no overflow (45 gcell
edges over the adjusted capacity, all with free tracks) and detailed routing
ended with no violation. Route and finish took under 3 minutes at 8 threads.

Sign-off timing
---------------

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 39 items passed
     fail hold/func/FF: -0.007587 ns (at least 0), ch0_ready to
       u_slice[0].u_unit.queue_write_index$_DFF_P_/D; 6 of 25970 endpoints miss
   PASS  clocks       37 of 37 items passed, 1676 s

Setup passed everywhere, at +3.3 ps at worst on a ready path
(``ch3_ready`` to ``u_slice[3].u_unit.ch_data[157]``). Hold failed on six
port registers at FF, by 7.6 ps at worst, and shift-mode hold at FF kept
+10.4 ps. The release 1.2 RTL meets 196.3 ps inside the block on every ready
path after routing and extraction, so the ready path's limit is hold, not
setup.

The window of each port register
--------------------------------

``make grade-port-window`` times every path from each ``chS_ready`` at SS
(longest) and at SS and FF (shortest) on the flow's extraction. The
constraints count the budget from the clock pin of one register near the
mean arrival, and the 5% derates apply to the whole of both clock paths, so
each port register's clock comes 45 to 54 ps early for setup at SS and 24 to
32 ps late for hold at FF, against the reference. Excerpt (ps):

::

   Port       Group              Count  Longest SS     Late SS        Setup  Shortest FF  Late FF      Hold
   ch0_ready  ch_data              256  102.5..117.0   -49.9..-45.9    15.3  39.2..50.4   27.0..32.0   -4.1
   ch0_ready  queue_write_index      1   98.6           -47.5           19.4  31.2         29.9        -18.6
   ch2_ready  queue_count            2  105.1..116.2   -51.0           9.2   33.6..38.0   27.8..27.9   -8.8
   ch3_ready  ch_data              256   97.5..128.8   -51.8..-46.9    -1.7  36.3..57.4   24.0..28.6   -5.1
   Worst setup -1.7 ps at u_slice[3].u_unit.ch_data[157]
   Worst hold  -18.6 ps at u_slice[0].u_unit.queue_write_index

The sum of a register's setup and hold slack is its window. On the flow's
extraction it was 0 to 35 ps, mostly 15 to 30 ps. The data registers' ready
pins sit at different depths of the ready buffering, 31 ps apart at SS in
channel 3. The queue registers take ready through an AO33 at both
polarities, so their shortest path runs through one inverter and their
longest through two.

Extraction gap (S6)
-------------------

``make grade-hold-flow`` wrote every hold end under 30 ps on the flow's
extraction, and ``scripts/hold_gap.py`` compared them with the sign-off's
``sta.tsv`` (gap = sign-off minus flow, ps):

::

   Corner Paths         Count  Gap min   Median      Max  Flow worst  Sign-off worst
   FF     memories        816     -3.3     -1.0      9.0        16.7            15.3
   FF     other           167     -1.6     -0.3      2.3         8.2            10.5
   FF     ready ports    1052      1.3      4.4      7.2       -13.6            -7.6
   FF     scan          10076     -3.0     -0.5      1.6        10.9            10.4
   SS     ready ports    1052      2.2      8.2     12.6       -18.6            -7.5

Off the ready paths the sign-off read hold up to 3.3 ps below the flow, so a
repair margin of 5 + 3.3 ps keeps 5 ps at sign-off: ``HOLD_SLACK_MARGIN`` is
9 ps in the grade from run 025 on. On the ready paths it read hold 1.3 ps or
more above the flow, and setup 2.5 to 11.8 ps above it.

Hold buffers by class
---------------------

``make grade-hold-classes`` follows each hold buffer to the pins it delays:

::

   Hold buffers in 6_final.odb: 6982
   Hold class scan shift     2506   35.9%
   Hold class ports           403    5.8%
   Hold class crossings       457    6.5%
   Hold class functional     3616   51.8%
   Hold target functional      711  u_slice[2].u_unit.u_mem.u_ram
   Hold target functional      499  u_slice[0].u_unit.u_mem.u_ram
   Hold target functional      437  u_slice[1].u_unit.u_mem.u_ram
   Hold target functional      404  u_slice[3].u_unit.u_mem.u_ram

The largest class is functional, and 2,051 of its buffers sit on the data
and address pins of the four slice memories, with more on the register
files. The memory models ask 50 ps of hold at both corners, and the flow
hangs each macro clock pin on its own buffer beside a leaf, fed like the
leaf, so the memory's clock arrives with the registers that launch into it
and every pin needs some 30 ps of buffers at FF. Run 025 moves the cause.

Other figures
-------------

Core tree on the routed wires (own checks): insertion 326.1 ps, skew 28.0
ps; SLVT 6.5% of the instances. Run 022's estimate was 337.2 ps.

Not run here: the rest of the sign-off (power, drop, DRC, LVS, equivalence,
``[frozen]``), the Gray report and the scan flush, which come with the
closing layout.
