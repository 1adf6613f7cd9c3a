Run 022: the 1.2 GHz grade's bench, and a first placement of the release 1.2 RTL at 833.333 ps
================================================================================================

The grade's sources are the release 1.2 copy with the patches of
``grade_1200/`` as committed in ``e45acea``: the constraints at 833.333 ps
with 25.0 ps of setup uncertainty, the bench patch, the synchronizer limit
read from the constraints, and the flow settings (``irq`` placed where release
1.1 put it, the spare groups after global placement, the clock inverters kept
for the trees). The RTL is release 1.2's, unchanged. ``make grade-place``
synthesized it at the grade's period and placed it on the release 1.2
floorplan (outline, macros, pins and power grid as 1.2, scan chains and clock
gates in, the functional constraints with their OCV derates and uncertainty,
SS), ``make grade-cts`` built the clock trees and repaired after them, and
``make grade-place-report`` timed both databases at SS with wires estimated
from the placement. The layout stages ran at 8 threads: synthesis about 1
minute, placement 1.5 minutes, trees and repair 2 minutes.

Bench and function
------------------

The grade's bench patch changes the throughput expectation to the fastest
lane period over the core period of the run (3.0717 at 833.333 ps, 2.7197 at
941.176 ps) and scales the phase window of the lane-reset step with the core
period (specification, Release 2.0, Throughput). All twelve runs were built
with the sign-off's simulator command and run at both periods:

::

   run            833.333 ps                        941.176 ps
   workload       PASS  3.071694 (FIGURE 3.07)      PASS  2.719729 (FIGURE 2.72)
   other 11 runs  PASS                              PASS

At 941.176 ps the twelve logs are line for line those of the release 1.2
bench; at 833.333 ps they match the unpatched bench's in the eleven runs other
than the workload, so the new window picks the same ``hclk`` edges. With the
expectation left at 2.7197 (a deliberate test bug on top of the patch) the
workload fails at 833.333 ps, as the release 1.2 bench does:

::

   BENCH FAIL at 26955.300 ns: cells delivered every 3.07169 core cycles, lanes give one every 2.7197

The twelve runs take 6.7 s in a row at 833.333 ps.

``make grade-bench-check`` rebuilds the bench from the locked files and the
three bench patches and compares it, the three data files and the list of
runs with the grade's copy; ``make grade-bench-check-bad`` sees it fail on a
copy without ``test=stall``, and by hand it failed on a copy whose
throughput tolerance was widened:

::

   bench_copy_check: build/grade_1200/design.json: bench equal to tb/pbuf_tb.sv with 3 patches, 3 data files equal, the 12 runs of build/eco_1_2/design.json, core_clk=0.833333
   grade-bench-check-bad: failed as it should: bench_copy_check: run +test=stall +seed=1 of build/eco_1_2/design.json is missing
   bench_copy_check: /tmp/bc/pbuf_tb.sv differs from tb/pbuf_tb.sv with eco/3_bench.patch, eco/1_2/3_bench.patch, grade_1200/3_bench.patch at line 1383

``signoff run signoff/pbuf_1200.toml --only lock,design,bench,coverage,mutants``
(``make signoff-2-0-function`` runs it; here at 8 threads, 6.4 minutes) on
the unchanged release 1.2 RTL at 833.333 ps:

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        25 of 25 items passed
   PASS  coverage     3 of 3 items passed      lines 100 %, branches 97.9 %
   PASS  mutants      2 of 2 items passed      all 27 of 30 caught, control 18 of 20
   figures: bench_core_cycles_per_cell=3.07
   SIGNOFF PARTIAL pbuf_1200 (not signed off): 5 passed

The survivors are those of release 1.2 (M5 to M7 in the design review among
them); the workload's figure, 3.07, meets the grade's goal of at most 3.07 at
the requirement's two decimals (3.0717 unrounded).

Synthesis and placement
-----------------------

Synthesis at 833.333 ps gave 35,809 cells (1,269 SLVT, 3.5%) against 35,514
for release 1.2 at 941.176 ps, with the same 24 clock gates. Placement holds
41,924 cells without taps (5,791 taps), 890 of them spares in 89 groups: 34 on
the grid and 55 more where the grid left logic cells over 15 um away (74 groups
in release 1.1, placed on the finished layout). Every floorplan check passed,
the scan chains among them, once the clock inverters were kept for the trees:
the first placement had put a ``CKINVDCx16`` into the buffering of
``scan_en``, and the floorplan check, which follows only buffers and
inverters, could not find the source of 574 scan enables.

Timing at SS, placement and ideal clocks, then after the trees (propagated
clocks and the repair that follows them), wires estimated:

================ ======================= ==================
Group            Placement               After the trees
================ ======================= ==================
core_clk         -131.1 (TNS -694.4,     +11.8 (TNS 0)
                 11 ends)
path delay       +193.8                  +119.1
hclk             +557.3                  +540.9
rx_clk_0 to 7    +1394.6                 +1478.7
asynchronous     +642.0                  +674.2
================ ======================= ==================

The ready paths, in legs: the port buffer, the buffers and inverters after it,
the logic to the register, its setup, and the time inside the block as the
budget counts it (196.3 ps), capture clock included:

::

   placement, ideal clocks
   Port       Endpoint                                      Buffer    Tree   Logic   Setup  Inside   Slack
   ch0_ready  u_slice[0].u_unit.cell_out$_DFF_P_              33.8    43.6    44.5    40.3   162.1   +34.2
   ch1_ready  u_slice[1].u_unit.ch_valid$_DFF_P_              31.1    14.6    96.8    23.0   165.5   +30.8
   ch2_ready  u_slice[2].u_unit.ch_data[174]$_DFF_P_          33.0    64.9    43.8    29.0   170.7   +25.6
   ch3_ready  u_slice[3].u_unit.queue_write_index$_DFF_P_     32.8    36.7    63.4    31.2   164.1   +32.2
   after the trees
   ch0_ready  u_slice[0].u_unit.ch_valid$_DFF_P_              34.8    45.3    32.1    24.7   184.4   +11.9
   ch1_ready  u_slice[1].u_unit.ch_data[172]$_DFF_P_          35.5    44.6    28.3    23.0   180.9   +15.4
   ch2_ready  u_slice[2].u_unit.ch_data[141]$_DFF_P_          36.4    46.1    34.9    16.5   182.9   +13.4
   ch3_ready  u_slice[3].u_unit.ch_data[33]$_DFF_P_           35.3    48.5    24.2    23.1   183.1   +13.2

The same report on the release 1.0 database after its trees (941.176 ps,
budget 300.9 ps) gives 297.8 to 308.4 ps inside the block, with 102 to 128 ps
of buffers behind the port buffer, and that layout signed off at 250 ps (run
013). So at this stage the release 1.2 RTL meets 196 ps by +11.9 ps, because
the repair buffers and clones the ready net far more than the 1.0 flow needed
to. Whether that holds after routing and extraction is not known from this
run; the plan expected no placement to close it.

The same paths set the worst hold after the trees. The repair inserted 5,391
hold buffers (4,568 in release 1.0) and stopped with:

::

   Worst hold ends (ps)
     -20.0 slow   ch0_ready -> u_slice[0].u_unit.queue_write_index$_DFF_P_
     -15.5 slow   ch3_ready -> u_slice[3].u_unit.cell_out$_DFF_P_
     -12.6 slow   ch2_ready -> u_slice[2].u_unit.queue_count[0]$_DFF_P_
     -10.9 fast   ch0_ready -> u_slice[0].u_unit.queue_count[1]$_DFF_P_

The ready input's minimum delay is 0 ps from the mean clock arrival, so each
port register's path must be longer than its clock's lateness over that mean,
and shorter than 196.3 ps; the repair could not lengthen these paths without
losing their setup.

Ten worst register-to-register paths, placement:

::

   -131.1 core_clk  u_lane[0].u_core -> u_align  u_lane[0].u_core.wait_limit$_DFF_P_ -> u_align.first_held[0]$_DFFE_PP_
    -96.8 ... -74.5 the same start to u_align.first_held[1] .. [6]
    -24.7 core_clk  u_regs -> u_regs  u_regs.overflows[6][0]$_DFF_P_ -> u_regs.overflows[6][15]$_DFF_P_
     -4.2 core_clk  u_regs -> u_regs  u_regs.overflows[7][1]$_DFF_P_ -> u_regs.overflows[7][15]$_DFF_P_
     -3.2 core_clk  u_regs -> u_regs  u_regs.markers[5][1]$_DFF_P_ -> u_regs.markers[5][15]$_DFF_P_

The first seven run from lane 0's hold limit, at the south of the lane
column, to the aligner's first-held vector, through an OA332 and an AND4 in
RVT (152 and 80 ps) and, at the aligner, two loaded inverters and an AO32 (284
ps); the last three are 16-bit lane counters of the register page, whose
carry ripples through 14 OR gates. After the trees:

::

    +22.6 core_clk  u_lane[7].u_core -> u_lane[7].u_core  flag_raddr[1] -> s1_ctrl
    +44.7 ... +56.9 u_lane[6,7,3,5,2].u_core: u_wptr_sync.sync_stage2 or fetch_ptr -> wait_limit
    +70.0 +76.4 u_lane[5].u_core: u_wptr_sync.sync_stage2[6] -> level[6], level[5]
    +78.2 +78.5 u_slice[2].u_unit: stage_read_index[0] -> u_mem.u_ram

Fill outputs: worst slack +181.6 ps at placement and +135.2 ps after the
trees, so 248 ps of the 383.3 ps inside the block. Synchronizer first stages
(the path from each first stage to its second, against half the grade's
period, 416.7 ps): worst +556.5 ps at placement and +534.3 ps after the trees,
at ``u_lane[0].u_core.u_status_sync``. The own checks after the trees read
the limit from the grade's constraints and passed all 198 items.

SLVT share: 2.5% of the cells at placement and 4.6% of the instances after
the trees (own checks, 2,219 of 47,880), against 20% planned and 28% allowed.

Estimated core tree (own checks after the trees, wires estimated, M5 for the
clock): insertion 337.2 ps, skew 27.1 ps. The same check on release 1.0 at
the same stage gave 336.9 ps and 28.4 ps, and that tree routed to 324.1 ps.

Against the plan
----------------

================================ ============= ==========================================
Item                             Budget        This run
================================ ============= ==========================================
Ready path inside the block      196.3 ps      162 to 171 ps placed, 181 to 184 ps after
                                               the trees (+11.9 ps at worst)
Register to register             808.3 ps      -131.1 ps placed (lane 0 to aligner),
                                               +22.6 ps after the trees
Fill outputs inside the block    383.3 ps      202 ps placed, 248 ps after the trees
Synchronizer first stages        416.7 ps      534.3 ps at worst
SLVT share                       20% planned   2.5% placed, 4.6% after the trees
Core tree insertion              324.1 ps      337.2 ps estimated (1.0: 336.9 estimated,
                                               324.1 routed)
Hold after the trees             0 ps          -20.0 ps (ready inputs)
================================ ============= ==========================================

What the figures call for
-------------------------

- Vt: SLVT on the lane 0 hold-limit path to the aligner
  (``u_lane[0].u_core.wait_limit`` to ``u_align.first_held``), -131.1 ps at
  placement through RVT cells, and on the lane counters' carry chains
  (``u_regs.overflows[6]``, -24.7 ps). The repair after the trees met both at
  4.6% SLVT, far under the 20% planned.
- Floorplan: the aligner's inputs from lane 0 cross from the south of the lane
  column to the middle of the die; and each channel's port registers need a
  clock no later than the mean arrival plus their shortest ready path, so the
  port groups belong beside their pin bands on a branch of the tree that is
  not late (the hold misses above, -20.0 ps).
- Flight registers: none. No path on a cell's way from buffer read to memory
  is among the worst after the trees.
- Tree: the estimate equals release 1.0's at the same stage, which routed
  to 324.1 ps, the plan's bound; the routed grade decides.
- Channel port: at this stage the release 1.2 port meets 196 ps, and the
  clock-gated port tried in run 023 does not do better; the routed layout
  decides whether the port change is needed.

Releases 1.0 to 1.2 and CI
--------------------------

The grade's changes touch the released sources only through the make
function that now makes the patched copies and through the 1.1 checks patch,
which lost its pytest cache. A clean clone of ``e1f18fa`` rebuilt releases
1.0, 1.1 and 1.2 with their own checks and views (``make build-1-2``, 24.5
minutes at 8 threads), and ``make handoff-check`` passed for all three
against ``views``, ``views_1_1`` and ``views_1_2``; the 1.2 layout's
checksums are run 020's (database ``ca4bf6f``, DEF ``8a6b5a5``, GDS
``9faef64``). ``.ci/run`` in another clean clone of ``e1f18fa``, with an
empty HOME and beside that rebuild, printed ``ci: 19 passed, 0 failed`` in 20
minutes 27 seconds.

Not done in this run
--------------------

No routing, so no extracted timing, hold gap, drop or power. The sign-off's
timing checks did not run. The picture ``doc/images/pbuf_1200_placed.png``
is ``flow/picture.py`` on the placed DEF.
