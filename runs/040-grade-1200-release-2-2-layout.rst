Run 040: release 2.2 of the grade, laid out anew
================================================

Release 2.2 mends three faults of function at the ports and holds the reset
synchronizers' third stage as a first stage (specification, Control port,
Sequence numbers and epoch, Crossings). The RTL change is small, but it
moves every cell of a flat placement, so the grade was laid out again with
its flow, from synthesis to the second ECO round, at 8 threads, in a clean
checkout of the main line with the new patches. Two flow problems showed on
the new placement and were mended before the layout below.

The three faults
----------------

- The ``hclk`` side cleared the request toggle while it was in reset and saw
  the core in reset, but it sees the core's reset through a two-flop
  synchronizer, about two ``hclk`` cycles late. A one-cycle ``hresetn``
  within those cycles of the core's release cleared the toggle after the core
  had stopped following it, and the core performed the held request, the last
  write before the reset, a second time. The ``hclk`` side now raises a flag
  an edge before the first clear until two edges after the last; the flag
  crosses to the core, which follows the toggle while it sees it, and no
  access is launched while it is high.
- ``start`` was qualified by the synchronous reset, which follows the
  ``hclk`` side's reset status two edges late. After a pulse that one edge
  saw, a transfer at the first edge after the release was taken and then cut
  by the late reset with ``hreadyout`` high and OKAY: a read answered 0 and a
  write was lost. ``start`` now takes the status. The address registers still
  load on the unqualified address phase, so a metastable decision at the
  edge at which ``hresetn`` falls cannot launch a mixed address.
- A core reset in which every lane was seen in reset cleared the epoch to 0,
  which a read side that lived through the reset could still hold. Every
  core reset now advances the epoch, and nothing clears it.

The same causes were looked for elsewhere. The lane clears its write
pointer and overflow toggle when it is in reset and sees the core in reset,
on the same kind of lagging view. There the first clear always falls inside
a lane or core reset of at least 16 lane clock cycles, which the core's
reload of the read pointers covers, and the pointer then stays 0 until the
lane writes again, so a late clear changes nothing. The lane's write side
takes words on its synchronous reset, so one word that reaches the pins at
the edge after ``rx_rst_n`` falls is still written; the core's reload, which
begins before that word could be read and lasts the whole lane reset,
discards it. Taking the word on the lane's reset status instead would put an
asynchronous fall into the write pointer's binary and Gray registers, so it
is not done, and the specification states what the ports see (Resets).

On the release 2.1 RTL the three bench cases fail: the write before the
reset was performed again at 4 of 8 phases of ``hresetn``, the read at the
first edge after a one-edge pulse answered 0 and the write was lost, both
with OKAY, and the new cells of a queue came out in epoch 0 after epoch 0.
On the release 2.2 RTL all twelve runs pass in 6.9 s.

Lone register on the clock tree
-------------------------------

The own checks after the tree failed at 353.2 ps of estimated insertion on
``u_slice[0].u_unit.stage_count[0]``, against 350 ps, 12 ps behind the next
sink. The tree builder had given that one register a branch of two
single-load buffers (``clkbuf_6_0__f``, ``clkbuf_leaf_253``) under a leaf
level of its neighbours. The flow now hangs such a register on the nearest
other leaf of its clock and removes the chain (``flow/post_cts.tcl``):

::

   Lone register: u_slice\[0\].u_unit.stage_count\[0\]$_DFF_P_ on leaf clknet_leaf_228__13766_, 43.8 um away, in place of a chain from clknet_6_0__f__13766_
   PASS clock core_clk: insertion 337.9 ps, skew 60.5 ps
   Own checks: 199 passed, 0 failed

Second ECO round
----------------

The sign-off read the first layout's second round (the round of release 2.1)
at setup -0.71 ps: 12 ends of ``u_slice[3].u_unit.ch_data`` missed by 3.7 ps
in all, each behind a delay cell that the round had placed for the 5 ps hold
target with 1.5 ps of setup foreseen. Matched end by end, the 47 cells of
that round cost 1.7 to 3.5 ps more setup once routed than the round
foresaw. Part of it is load: the round checked setup only through the pin of
each cell, while the cells of one channel hang on the same ready nets (15
loads on one ``BUFx3``). The first round had also left ``ch_data[221]`` at
-0.6 ps, which no round mended. Three changes followed, one at a time, each
read with ``signoff run ... --only parasitics,slack``:

=============================================== =========== =========== ===============
Second round                                    Setup (SS)  Hold (FF)   Ends under 0
=============================================== =========== =========== ===============
as in release 2.1 (floor 1.5 ps)                -0.71 ps    +0.34 ps    12 setup
floor 4 ps, every cell under it taken out       +2.75 ps    -1.13 ps    10 hold
cells taken out only under 0.5 ps of setup      +2.30 ps    -0.025 ps   1 hold
and a flavour step where no cell fits           +2.91 ps    +0.49 ps    none
=============================================== =========== =========== ===============

The setup check of a new cell now covers every end behind the driver it
loads, the round holds new cells to 4 ps of setup (``PBUF_SIGNOFF_ECO_SETUP_FLOOR``),
it first takes the first round's cells off the ends that the sign-off reads
under 0.5 ps of setup where their hold keeps 0.5 ps
(``PBUF_SIGNOFF_ECO_SETUP_MISS``), and an end whose cell has no room tries its
gate's threshold flavour, a finer step (``u_slice[3].u_unit.queue_count[1]``
was the last end under 0). Since the check of a cell now includes the other
ends, the first round changed too, and its layout was run again:

::

   Window ECO: 318 delay cells inserted                     (first round)
   Setup ECO: window_3913139 taken out of the path to u_slice[3].u_unit.ch_data[221]$_DFF_P_/D, sign-off setup -0.0 ps, hold then 0.6 ps
   Setup ECO: window_3313131 taken out of the path to u_slice[3].u_unit.ch_data[206]$_DFF_P_/D, sign-off setup 0.3 ps, hold then 1.7 ps
   Window ECO: 4 delay cells inserted
   Power ECO: 884 cells from SLVT to LVT, 2697 from LVT to RVT, 294 kept at the margin of 20.0 ps
   figures: period_ns=0.83333 setup_slack_ns=0.002913 hold_slack_ns=0.000488

The cost is the project's own hold target of 5 ps on every end: 100 ends
at func FF keep less (0.5 to 5.0 ps), all port registers of channel 3, 95 of
them ``ch_data``. In 97 of them the setup and hold slack add up to 9 ps or
more, so the windows would allow 5 ps of hold, but the one delay cell gains
about 7 ps at FF for some 16 ps at SS, and a flavour step is tried only on a
gate that drives the register alone. Release 2.1 had 9 such ends.

What failed or was not checked
------------------------------

- The 4 ps floor comes from the cells of the first attempt, whose setup was
  checked through their own pin only. How far the check of every end behind
  the driver closes the gap was not measured apart, since the final round
  placed only 4 cells.
- The own hold target stays missed, now on 100 ends (above).
- Four-state simulations show the epoch unknown, since nothing resets it;
  the reset check reads every register and passes, and reports the channel
  data as unknown for information only.
