Run 023: the clock-gated channel port, tried at placement (1.2 GHz grade)
=========================================================================

A scratch copy of the grade (``build/grade_1200_trial``) took the grade's
patches of run 022 and one trial patch of ``rtl/slice.sv``, which is not in
the repository: its RTL change lands with the next step of the grade, once the
bench patch is locked. The copy was synthesized, placed, given its trees and
repaired exactly as in run 022 (``make grade-cts`` with ``GRADE_DIR`` and
``GRADE_PATCHES`` pointing at the copy and the trial patch), and timed by
``make grade-place-report``. Timing only: no bench ran on its netlists here.

The trial RTL
-------------

Each channel's 256 data registers sit behind four clock gates of the project's
wrapper, 64 registers each, enabled by ``chS_ready`` OR NOT ``chS_valid`` and
loading the next beat, formed from registers alone. The tag stays on its
multiplexer, so that its reset clears it at the first reset edge while a beat
is held. Live ``chS_ready`` reaches eleven pins a slice, against 263: four
enables, the tag, valid, both queue indices, the two count bits and the
transfer register. On the RTL the trial passed all twelve runs of the release
1.2 bench at 941.176 ps, and the eleven other than the workload at 833.333 ps
(the release 1.2 bench's fixed throughput expectation fails the workload
there, see run 022). A scratch check, not in the repository, ran the trial
slice beside the released one cycle for cycle for 2,664 cycles (random ready
with ready high, low, high, high among it, and a reset while a beat is held):
no difference at any output. It found 30 mismatching cycles with the gates
enabled by ready alone, and one, at the reset, with the tag behind the gates.
The bench catches the first variant (``test=random_ready``, ``test=stall`` and
both ``test=core_reset`` runs fail) but not the second: no run checks
``chS_tag`` at a reset edge while a beat is held, so a mutant there would
survive. The bench is locked from the grade's bench patch on, so the check
belongs with the RTL patch, as a test of its own.

Synthesis gave 33,997 cells, 1,812 fewer than the release 1.2 RTL (the 1,024
hold multiplexers go), with 40 clock gates; placement 39,544 cells without
taps, 850 of them spares in 85 groups.

Timing at SS
------------

At placement, with ideal clocks, the ready paths end at the queue indices:

::

   Port       Endpoint                                      Buffer    Tree   Logic   Setup  Inside   Slack
   ch0_ready  u_slice[0].u_unit.queue_read_index$_DFF_P_      22.9     0.0   123.2    23.1   169.1   +27.2
   ch1_ready  u_slice[1].u_unit.queue_read_index$_DFF_P_      24.1    15.8   137.2    24.2   201.2    -4.9
   ch2_ready  u_slice[2].u_unit.queue_read_index$_DFF_P_      20.9    35.8   101.3    24.3   182.3   +14.0
   ch3_ready  u_slice[3].u_unit.queue_read_index$_DFF_P_      23.0     0.0   124.1    23.4   170.5   +25.8

After the trees, with propagated clocks, the worst ready path of every slice
ends at a gate's enable. The port budget counts from the mean clock arrival,
and each gate's clock comes 93 to 97 ps before it (46 to 48 ps before its own
registers, the gate's insertion), so the enable has 196.3 ps less that lead:

::

   Gate                                         Lead    Own  Budget   Ready   Setup   Slack
   u_slice[0].u_unit.g_port[3].u_gate.u_icg     94.2   47.0   102.1    50.1    42.6    +9.5
   u_slice[1].u_unit.g_port[3].u_gate.u_icg     95.3   47.3   101.0    65.1    42.4    -6.5
   u_slice[2].u_unit.g_port[0].u_gate.u_icg     95.8   46.9   100.5    58.7    43.2    -1.4
   u_slice[3].u_unit.g_port[0].u_gate.u_icg     96.8   47.9    99.5    51.1    41.6    +6.9

(the worst gate of each slice; all sixteen lie between -6.5 and +13.4 ps).
The ready net now reaches its enables in 48 to 65 ps, against 181 to 184 ps to
the registers in run 022, but the gate's lead and its 40 to 43 ps of setup take
more than that saves.

================================ ====================== ======================
After the trees                  Release 1.2 RTL (022)  Gated port (023)
================================ ====================== ======================
Worst ready slack, 196.3 ps      +11.9 ps               -6.5 ps (gate enable)
core_clk WNS, TNS                +11.8 ps, 0            -6.5 ps, -21.2 ps
Hold buffers inserted            5,391                  9,200
Worst hold                       -20.0 ps (slow)        -20.5 ps (fast)
Core tree insertion, skew        337.2, 27.1 ps         346.0, 26.0 ps
Fill outputs, worst slack        +135.2 ps              +185.3 ps
Own checks                       198 passed             197 passed, 1 failed
================================ ====================== ======================

The own check that failed is the core reset synchronizer's second stage to
its third, 305.9 ps of slack against 416.7 ps; the worst hold ends are again
the ready inputs to the port's index, valid and tag registers.

Conclusion
----------

Gated as tried, with the gates clocked where the tree builder put them, the
port is worse at this stage than release 1.2's: the ready leg shrinks from
about 130 ps of buffers and logic to about 55 ps, but the gates' clock comes
about 95 ps ahead of the mean arrival that the budget counts from. The change
pays only if each gate's clock is taken late, near the mean arrival, so that
its registers arrive with the other port registers, as the plan's layout note
asks; the tree builder does not do that by itself. Since the release 1.2 port
meets 196 ps after the trees (run 022), the routed layout of the grade decides
whether the port change is needed, and if it is, the gates need their clock
placed by hand.
