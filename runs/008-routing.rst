Run 008: routing and the first sign-off timing
==============================================

The clock trees of run 007 were routed, filled with filler cells and
streamed to GDS, and sign-off was run on the final DEF for slack, electrical
limits and clocks.

Global routing
--------------

With the platform's 25% capacity adjustment on every layer, global routing
ended with 11 gcell edges over the adjusted capacity. All of them lie at the
pin edges of the slice memories (x 66.7, y 166 to 178, the west edge of
slice 2, and x 131.7, y 70 to 81, the east edge of slice 1), where the pins
are reached on M4. M6 is the only horizontal signal layer over the macros.
The runs were judged at global routing:

============================================ ==================
Adjustment                                   Edges over (tracks)
============================================ ==================
25% on M2 to M7                              11 (11)
20% on M2 to M7                              6 (6)
10% on M4, 15% on M6, 25% elsewhere          2 (2)
15% on M2, 5% on M4, 15% on M6               2 (2)
============================================ ==================

``flow/route.tcl`` keeps 10% on M4 and 15% on M6. The two edges left are at
the west pin edge of slice 2, and both have free tracks, so no edge is over
its real capacity. Detailed routing then ended with no violation after five
iterations, in 25 s on three threads.

Sign-off
--------

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
           core_clk, hclk, rx_clk[0], rx_clk[1], rx_clk[2] and 7 more
   FAIL  slack        36 of 39 items passed
           fail hold/shift/SS: -0.11048 ns (at least 0),
           u_lane[2].u_core.rptr_gray[2]$_DFF_P_/QN to
           u_lane[2].u_rx.u_rptr_sync.sync_stage1[2]$_DFF_P_/D;
           92 of 26026 endpoints miss, by 3.135 ns in all
           fail hold/shift/TT: -0.057079 ns
           fail hold/shift/FF: -0.060169 ns

Functional mode met setup by 18.8 ps at SS and hold by 9.6 ps at FF. The
clocks check passed all 37 of its items.

The clock ports drive their test clock multiplexers directly, and the flow
buffers no clock input and no input held by case analysis. ``flow/cts.tcl``
now puts an LVT buffer behind every input port that meets logic directly.

In shift mode ``scan_clk`` clocks every tree through the multiplexers. The
flow repairs hold with the functional constraints alone, and placement had
buffered ``scan_clk`` as data, so it reaches the lane 2 multiplexer 310 ps
after the core one:

::

   scan_clk (in)                    0.0350
   rebuffer1721/Y (INVx1_ASAP7_75t_R) 0.1562   slew 228 ps
   rebuffer1723/Y (BUFx3_ASAP7_75t_R) 0.3198
   _39941_/Y (OA222x2_ASAP7_75t_SL)   0.3662   lane 2 multiplexer

The paths that miss run between trees, such as the Gray read pointers from
the core into the lanes. ``flow/post_cts.tcl`` now times shift mode beside
the functional mode, so that hold repair after the tree covers both (run 009).

================== =========== ==================
Item               Result      How
================== =========== ==================
Overflow           2 edges     over adjusted capacity, none over real capacity
Router violations  0           detailed routing
Cells              46,495      without taps and fillers
Cell area          7,642 um2   without taps and fillers
Hold buffers       5,472       3,970 after the tree, 1,502 at global routing
================== =========== ==================

This run was made in a scratch copy, and the flow's stage results were
rebuilt by run 009.
