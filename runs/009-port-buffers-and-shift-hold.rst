Run 009: port buffers and shift-mode hold
=========================================

This run answers the two sign-off failures of run 008 and was made in the
flow's own work area, in two steps.

First step
----------

``flow/cts.tcl`` put a BUFx4 LVT behind every input port that met logic
directly, 28 ports in all (the ten functional clocks, ``scan_clk``,
``scan_mode``, ``scan_en`` and 15 scan inputs). After the tree,
``flow/post_cts.tcl`` timed shift mode beside the functional mode, in two
scenes of its own, so that hold repair covered both. Sign-off then gave:

::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 14 pins over; worst _56200_/A1 0.3434 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between:
           scan_in[7], scan_in[8]
   FAIL  slack        38 of 39 items passed
           fail hold/shift/FF: -0.003906 ns (at least 0),
           u_lane[4].u_rx.wptr_gray[3]$_DFFE_PP_/QN to
           u_lane[4].u_core.u_wptr_sync.sync_stage1[3]$_DFF_P_/D;
           5 of 26026 endpoints miss, by 0.012 ns in all

``scan_mode`` and ``scan_en`` are held constant in both modes, so timing
repair sees no slew on their nets. Repair after the tree took out the port
buffers of ``scan_mode`` and of two scan inputs as buffers that gain nothing,
and shrank the placed tree of ``scan_mode`` (INVx4 and BUFx5) to a chain of
INVx1. The inverted ``scan_mode`` reaches the A1 pin of every test clock
multiplexer and reset bypass, and its slew rose to 343 ps.

The five shift-mode misses come from the repair at global routing, which saw
the functional mode alone.

Second step
-----------

The port buffers and every cell and net of the ``scan_mode`` and ``scan_en``
trees are now marked dont-touch before the tree is built. ``flow/modes.tcl``
reads both modes, and ``flow/route.tcl`` sources it as well, so that the
repair on the global routes keeps the hold of shift mode. The functional
constraints are then read a second time with the tree in place. This drops
the earlier ones, input delays with a reference pin among them, and global
routing ran through without a fault.

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 24 pins over; worst _56200_/A1 0.3614 ns (at most 0.32),
           _35730_/A1 0.3614 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   PASS  clocks       37 of 37 items passed

Slack passes in both modes at every corner. The slew failure stays, because
the dont-touch mark also holds the INVx1 (``_35729_``) that drives the
inverted ``scan_mode`` to its 14 pins (run 010).

Result
------

==================================== ================ ================
Item                                 First step       Second step
==================================== ================ ================
Setup WNS, functional mode, SS       +29.1 ps         +6.9 ps
Worst hold, both modes               -3.9 ps          +8.4 ps
Ports without a buffer               2                0
Pins over the slew limit at SS       14               24
Hold buffers                         7,056            7,282
Cells                                48,119           48,472
Cell area                            7,766 um2        7,798 um2
Global routing overflow              2 edges          2 edges
Router violations                    0                0
==================================== ================ ================

Overflow counts gcell edges over the adjusted capacity. Both have free
tracks. Cells and area leave out taps and fillers. The project's own
timing-target check passed all 195 of its items on the second step.
