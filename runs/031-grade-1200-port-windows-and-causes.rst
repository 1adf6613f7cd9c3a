Run 031: the grade's port windows, and the causes of run 030's port results
===========================================================================

Each of the grade's 1,052 port registers (263 behind each ``chS_ready``)
must see ready within 196.3 ps inside the block at SS and no earlier than its
own clock plus 8 ps at FF. This run reads that window for every register on
release 2.0's routed layout and on run 030's trial, and reads from the paths
why the trial's port figures moved. Nothing was laid out, and release 2.0 is
unchanged.

How the windows were timed
--------------------------

``make grade-port-window GRADE_WINDOW_SIGNOFF=folder`` times each corner in
a session of its own on that sign-off's layout (``layout/final.odb``), its
libraries and its parasitics (``parasitics/SS.spef`` for SS, ``FF.spef`` for
FF), with the grade's functional constraints. One corner a session is needed
because the constraints count the port budgets from the register nearest the
mean clock arrival of the corners in the session. Note that the sign-off's
``SS.spef`` and ``FF.spef`` are one extraction, byte for byte. The sessions
run in OpenROAD. The router's own timer, on ``7_eco.odb`` with the same
parasitics and libraries, drove the input ports about 1 ps faster and read
the hold of ``u_slice[0].u_unit.cell_out`` at -0.2 ps, where the sign-off
reads +1.7 ps.

The two runs were these, release 2.0's taking 7 to 8 minutes at 2 threads:

::

   make grade-port-window GRADE_WINDOW_SIGNOFF=/var/cache/pbuf-closing/signoff/pbuf_1200
   make grade-port-window GRADE_WINDOW_SIGNOFF=/var/cache/scratch-restitch/signoff_trial \
     GRADE_WINDOW_LIBERTY=/var/cache/pbuf-closing/signoff/pbuf_1200/liberty GRADE_WINDOW_DIR=build/grade_1200/port_window_trial

The trial's sign-off folder holds no copies of the libraries, so its
sessions read those of release 2.0's sign-off. Those are the kit's
sequential libraries with the clock gates' ``when`` conditions taken out,
and nothing else changed.

The report then compares its 3,156 slacks (setup at SS, hold at SS and FF of
every port register) with the sign-off's own figures in
``timing/func/*/sta.tsv`` and fails on a difference over 0.1 ps. On both
layouts every slack agreed within 0.01 ps:

::

   port-window: 3156 of 3156 slacks equal to the sign-off's in /var/cache/pbuf-closing/signoff/pbuf_1200/timing/func within 0.01 ps
   port-window: 3156 of 3156 slacks equal to the sign-off's in /var/cache/scratch-restitch/signoff_trial/timing/func within 0.01 ps

``reports/port_window_2_0.txt`` is the report of release 2.0, with every
register on a line of its own. ``make grade-port-window-bad`` cuts the first
path of a report short after its data arrival, and passes only because the
report then fails:

::

   grade-port-window-bad: failed as it should: port-window: FAILED, build/grade_1200/port_window_bad/max_1.txt: could not read the path to u_slice[1].u_unit.ch_data[226]$_DFF_P_

The windows of release 2.0
--------------------------

A delay cell on a ready path moves setup at SS and hold at FF along one line,
17.5 ps for about 8 ps, so 0.457 x setup at SS + hold at FF is the most hold
an end can reach while its setup stays at 0 or more. On release 2.0 every
port register keeps a sum of 5.6 ps or more, so no end needs a change of
structure by this measure. The margin is thin in channel 1, and a real cell
moves setup by a whole 17.5 ps step: of the 47 registers under 5 ps of hold
at FF, 11 have that much setup and 27 have less than half of it.

========= ============ ============== ======================================
Channel   Under 5 ps   Sum under 5 ps Least sum (ps)
          of hold, FF
========= ============ ============== ======================================
ch0       1            0              10.7 (``ch_data``)
ch1       34           0              5.6 (``queue_count[0]``: setup 4.4,
                                      hold 3.5)
ch2       2            0              7.9 (``queue_read_index``)
ch3       10           0              7.3 (``ch_data``)
========= ============ ============== ======================================

The least sums of channel 1 are its queue registers (5.6 to 6.6 ps) and
``ch_data[127]`` (6.2 ps). Channel 2's queue registers keep 7.9 to 9.1 ps,
with setup 3.0 to 7.2 ps and hold 4.8 to 7.1 ps at FF.

Why the ports class grew in the trial
-------------------------------------

``make grade-hold-classes`` gave the ports class as 422 buffers on release
2.0's ``7_eco.odb`` and 819 on the trial's, as runs 027 and 030 did. The
ready ports carry no hold buffer in either layout. Their delay is the
ECO's own cells (``window_*``), which the hold classes do not count. The
ports class holds the buffers on the AHB ports, ``irq``, ``scan_out`` and
the lane inputs:

========================================= ============ ============
Hold buffers of the ports class           Release 2.0  Trial
========================================= ============ ============
Lane inputs ``rx1`` to ``rx7``            0            356
Lane inputs ``rx0``                       65           65
To ``hrdata``                             303          332
To ``scan_out``                           27           31
To ``irq``, ``hresp`` and ``hreadyout``   26           31
From ``hwdata``                           1            4
Total                                     422          819
========================================= ============ ============

Of the growth of 397, 356 buffers sit on the lane data and control inputs of
lanes 1 to 7, one BUFx2 RVT per bit between the pin and its input register
(``u_lane[l].u_rx.data_q`` or ``ctrl_q``), along the west edge (x 4 to 18 um) in each lane's
band. Neither layout had any there after the tree, when the class held 277
and 280 buffers, all on the AHB ports, ``irq`` and ``scan_out``. They come from the
hold repair after global routing, which inserted 1,936 hold buffers in the
trial and 1,910 in release 2.0.

No check at the repair's 9 ps margin asks for them. After the tree, on
estimated wires, ``rx1_data[20]`` to ``u_lane[1].u_rx.data_q[20]`` kept
64.3 ps of hold at FF, 28.1 ps at SS and 1,846 ps in shift mode. At sign-off,
release 2.0's lanes 1 to 7 keep 30.4 to 35.4 ps at SS and 66.0 to 69.1 ps at
FF at their least without any buffer. The trial's buffers raised the mean of
each lane by 11 to 25 ps at SS and 5 to 12 ps at FF. What made the repair
take these paths in the trial, and lane 0 alone in release 2.0, was not
found, because its log names only its worst end.

Why ``u_slice[1].u_unit.cell_out`` missed hold in the trial
-----------------------------------------------------------

Its clock did not move. It hangs on the same leaf
(``clkbuf_leaf_103__13763_``) in both layouts and arrives at 201.8 and
201.7 ps at FF. The ready path did move. In both layouts it runs from the
port buffer ``input55`` (BUFx6f) through an inverter to ``_51269_`` (NOR2,
the complement of ready into the select) and ``_57330_`` (AND3) to D, but
with other sizes. After the tree, release 2.0 had a NOR2x1 there and the
trial a NOR2x2, so the repairs that followed, not the restitch itself, set
the sizes that were signed off:

================================ =================== ===================
Sign-off, ps                     Release 2.0         Trial
================================ =================== ===================
Inverter                         ``rebuffer4377``,   ``rebuffer4379``,
                                 INVx2               INVx1
``_51269_``                      NOR2x2, 19.3 at SS  NOR2x1, 24.8 at SS
Library setup time at D          30.3                32.8
ECO cell at D                    ``window_10614345``  none
                                 (BUFx2 SLVT), 18.2
                                 at SS, 9.0 at FF
Reference register at FF         ``u_slice[0]...``   ``u_slice[2]...``
                                 ``entry[135]``,     ``ch_data[115]``,
                                 175.0               174.3
Clock arrival, SS / FF           256.9 / 201.8       257.3 / 201.7
Longest ready path at SS         108.4               93.4
Shortest ready path at FF        51.1                41.8
Setup at SS                      +4.8                +18.3
Hold at FF                       +8.2                -1.4
Sum 0.457 x setup + hold         10.4                7.0
================================ =================== ===================

Before the ECO, the end stood at 19.2 ps of setup and -1.3 ps of hold on the
flow's extraction in release 2.0, and at 14.8 and -2.0 ps in the trial. At
sign-off the trial's NOR2x1 takes 5.4 ps more at SS than release 2.0's
NOR2x2, the path from the pin to the AND3 output is 3.2 ps longer against
the reference, and the setup time at D is 2.4 ps more. At FF the path to the
AND3 output is 0.3 ps shorter, and the reference register arrives 0.7 ps
earlier, because the mean core arrival fell 0.8 ps (189.2 to 188.4 ps). The
ECO read:

::

   release 2.0: window_10614345 (BUFx2_ASAP7_75t_SL) at u_slice[1].u_unit.cell_out$_SDFF_PP0_/D rescues hold -1.3 -> 7.6 ps, setup through it 19.2 -> 2.4 ps
   trial:       missed u_slice[1].u_unit.cell_out$_SDFF_PP0_/D: hold 7.0 ps short at fast, setup through u_slice[1].u_unit.cell_out$_SDFF_PP0_/D would fall from 14.8 to -1.8 ps

The same cell would have left -1.8 ps in the flow, under the rescue floor of
-1 ps, so the ECO left the end 7.0 ps short. The flow reads this end's setup
3.5 ps under the sign-off (14.8 against 18.3 ps), so at sign-off the cell
would have left about +0.1 ps of setup and +7.6 ps of hold (an estimate from
2.0's cell, not timed). Across the trial the ECO inserted 157 delay cells
against 281 and listed 484 ends as missed against 314.

Clock arrivals of the port registers
------------------------------------

Each port register's clock moved by -2.0 to +1.0 ps at FF and by -1.4 to
+1.2 ps at SS, and the spread within a channel stayed within 0.3 ps of
release 2.0's, so the trial's tree gave the port registers the clocks of
release 2.0 within 2 ps. The windows moved with the
ready paths instead, the longest at SS by -25.6 to +22.2 ps and the shortest
at FF by -9.3 to +9.0 ps per register.

================================ ================== ================== ======
Figure (sign-off, ps)            Release 2.0        Trial              Change
================================ ================== ================== ======
Mean core arrival at FF          189.2              188.4              -0.8
Mean core arrival at SS          287.1              286.5              -0.7
Clock spread at FF by channel    4.1, 6.4, 4.5, 5.1 4.0, 6.1, 4.8, 5.1
Worst setup, port registers      +2.4               +2.5
Worst hold at FF                 +1.7               -1.4
Under 5 ps of hold at FF         47                 144                +97
Of them by channel               1, 34, 2, 10       1, 43, 4, 96
Sum under 5 ps                   0                  3                  +3
Least sum                        5.6                2.9
ECO delay cells                  281                157                -124
Ports class hold buffers         422                819                +397
================================ ================== ================== ======

The trial's three ends under 5 ps of sum are
``u_slice[1].u_unit.queue_read_index`` (2.9 ps),
``u_slice[3].u_unit.queue_count[0]`` (4.7 ps) and
``u_slice[3].u_unit.queue_read_index`` (4.8 ps).

The ready fan-out of release 2.0
--------------------------------

Each ``chS_ready`` pin drives one port buffer near the east edge, which drives
8 or 9 cells. The repair built the rest by load and slack. It takes the
complement in many places, with some inverters right behind the port buffer
and others deeper on the true branches, and further inverters turn the
complement back to true. Every load is 2 to 4 cells from the pin, not
counting the ECO's cells.

======== ================== ====== ========== =========== ================ =====
Channel  Port buffer        Tree   Inverters  Inverters   Load pins, true  ECO
                            cells  to the     back to     / complement     cells
                                   complement true
======== ================== ====== ========== =========== ================ =====
ch0      ``input54``        30     10         5           263 / 262        32
         BUFx12f
ch1      ``input55`` BUFx6f 26     9          4           256 / 267        87
ch2      ``input56``        51     23         8           262 / 274        5
         BUFx12f
ch3      ``input57``        53     15         11          262 / 263        133
         BUFx12f
======== ================== ====== ========== =========== ================ =====

In channel 1, ``input55`` drives two BUFx5 on the true polarity (41
and 35 loads) and six inverters (INVx5, INVx4, INVx3 and three INVx2). Behind
them, eight buffers (BUFx3 to BUFx10) carry the complement and four inverters
(INVx4 to INVx8) give back the true polarity, and a third level holds a
BUFx12f and a BUFx5 on the true side and three inverters on the complement.
The 256 data registers take ready at both polarities on an AO22x1 (455 pins)
or an AO32x1 (66 pins).

The cells that take ready on the way to the queue and ``cell_out``
registers:

======== ======================================= =========================
Channel  Queue registers                         ``cell_out``
======== ======================================= =========================
ch0      AO33x2, complement on A2 or A3 and true NOR2x1, complement on B
         on B2 (``queue_count``,
         ``queue_write_index``); NAND2x1 at both
         polarities (``queue_read_index``)
ch1      AND2x2 ``_51268_`` and NOR2x2           NOR2x2 ``_51269_``,
         ``_51269_``, both on the complement     complement on A
         from ``rebuffer4377`` (INVx2), two
         cells from the pin
ch2      AO33x2, complement on A2 and true on    NOR2x1, complement on B
         B2; OAI22x1 at both polarities for one
         ``queue_count`` bit
ch3      NAND2x1 and NAND2x2 at both polarities  NOR2x1, complement on B
======== ======================================= =========================

In every channel the ``cell_out`` select takes the complement alone, and in
channel 1 the queue registers do too, all through one INVx2. The other
channels' queue registers take both polarities, so their longest and
shortest paths differ by the inverter.

Not checked
-----------

- Why the hold repair after global routing put 356 buffers on lanes 1 to 7
  in the trial and none in release 2.0. Its log names only its worst end,
  and the repair was not run again with a report of each buffer's end.
- The effect of a delay cell at sign-off on the trial's ``cell_out`` of
  channel 1 is an estimate from release 2.0's cell, not a timed result.
- The ports class by port, the lane input paths and the fan-out structure
  were read with one-off queries of the databases (the class rule of
  ``flow/grade/hold_classes.tcl`` with each buffer's port, single paths on
  the flow's extraction, and a walk through buffers and inverters with
  polarity and loads), which are not in the repository. The fan-out counts
  the ECO's cells apart, and its structure before the ECO was not read.
- The router's timer was not made to agree with the sign-off. Without
  ``GRADE_WINDOW_SIGNOFF``, ``make grade-port-window`` still times the
  flow's own extraction, which run 027 found 2 to 4 ps off the sign-off.
