Run 007: clock trees
====================

The clock trees were built on the placed design of run 006 with LVT buffers
(BUFx4 to BUFx16f), clock wires estimated on M5 and a skew bound of 40 ps.
The 21 macro clock pins (13 on ``core_clk``, one write clock in each lane) are
taken off their nets before the tree is built. Timing is then repaired at both
corners after the constraints are read again with the tree in place, with a
hold margin of 5 ps. Insertion and skew below are the slow-corner arrivals
from the clock edge at the port, registers and macro clock pins together, as
``make -f tools/layout.mk flow-clocks`` prints them.

First tree
----------

With each macro pin hung on its nearest leaf and the placement as it stood,
the first tree missed on both the core and the lane clocks:

::

   Clock       Sinks Macros  Min (ps)      Mean       Max      Skew
   core_clk    10784     26     324.4     336.3     381.8      57.3
   rx_clk_0      166      1     200.0     202.1     217.3      17.3
   rx_clk_2      166      1     185.0     186.6     228.5      43.5
   rx_clk_4      166      1     114.1     115.8     134.4      20.3
   Clock core_clk: insertion 381.8 ps over 350, at u_dispatch.u_qtab.u_ram/clk

(These figures are late arrivals, and the macro count is doubled by a fault of
the first report, mended since.) Three causes were found.

* A macro clock pin loads a leaf like some fifty flip-flops, so the macros
  came up to 45 ps after the registers. Hanging them one level higher
  delayed every leaf below and made it worse (421 ps, 89 ps of skew). Each
  macro pin now gets a buffer of its own beside the nearest leaf, fed from
  the same net.
* Placement had drawn synchronizer stages of lanes 0 to 3 toward their
  readers, up to the north edge (``u_lane[2].u_rx.u_core_status_sync.sync_stage1``
  at x 63, y 232), and the flag registers of lanes 0 and 1 east of their
  register files. The lane 0 tree needed 553 um of wire. The registers of
  each lane clock are now pulled into their band before the tree is built.
  Pulled all the way into the lane strip (196 registers), the routes across
  the register files of lanes 0 to 2 overflowed (53 gcell edges), so
  registers may now stay up to 18 um east of the register file (120 moved).
* More than half of the core registers sit behind the 24 clock gates, and
  the ICGx1 RVT gates set the latest branch. They are now ICGx4 LVT.

Tree settings that were tried and dropped, each against the core tree of the
kept settings (late arrivals, with the port buffers of run 009):

=============================================== =========== ==========
Settings                                        Mean (ps)   Max (ps)
=============================================== =========== ==========
Kept: BUFx4 to BUFx16f, skew bound 40 ps        350         367
Skew bound 60 ps                                same tree   same tree
BUFx8 to BUFx24                                 363         372
BUFx12 to BUFx24                                360         373
Buffers at most 100 um apart                    386         395
Clusters of 64 sinks, 60 um across              361         377
SLVT buffers, BUFx4 to BUFx16f                  336         349
=============================================== =========== ==========

The skew bound of 60 ps gave the same tree because the tree builder found
nothing to gain by skew on purpose. SLVT buffers would gain about 15 ps, but
the plan asks for LVT, so they were not taken.

Result
------

========================== ============== ============== ================
Item                       First tree     Run 007        Routed (run 010)
========================== ============== ============== ================
``core_clk`` insertion     381.8 ps       339.1 ps       315.8 ps
``core_clk`` skew          57.3 ps        16.6 ps        18.7 ps
Lane insertion, worst      228.5 ps       156.9 ps       145.7 ps
Lane skew, worst           43.5 ps        16.8 ps        9.5 ps
``hclk`` insertion         132.7 ps       137.8 ps       136.6 ps
Hold buffers               7,111          3,970          6,961
Setup WNS, slow            +1.0 ps        +3.0 ps        +14.6 ps
Hold WNS, both corners     +7.7 ps        +8.1 ps        +8.9 ps
========================== ============== ============== ================

The first two columns are late arrivals on wires estimated from the
placement. The routed column is midway between early and late arrivals, as
sign-off takes them, on wires extracted by the flow's rules, with functional
slack from the same extraction. The project's own timing-target check reads
late arrivals on the routed design, 343.6 ps and 20.2 ps for ``core_clk``
and at most 159.2 ps in the lanes, and passes. The hold buffers of run 010
include those for shift mode and for the hold margin at global routing.

Not checked here: the insertion of ``scan_clk`` in shift mode, which reaches
the lane multiplexers over a chain of placement buffers (run 008).
