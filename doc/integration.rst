Integration notes
=================

The chip carries eight copies of ``pbuf``, one per ingress link, for a
1.6 Tb/s buffer over two HBM stacks. This page gives what you need to place,
connect, clock, test and power one copy. The ports and registers are in the
Interface page, and every timing exception is in the Timing exceptions page.
Figures on this page come from the closing layout, run 014 at commit
``c87ae65``, after its electrical ECO, unless a section says otherwise.

Outline and macros
------------------

The die is 159.68 x 237.33 um, with the core 2.16 um inside it on every side.
Place the block with its west edge toward the link's PHY and its east edge
toward the HBM PHY strip. Signals use M1 to M7, M8 and M9 carry the block's
power mesh, and the abstract blocks M1 to M9 over the whole outline, so route
over the block only above M9.

The 13 memories are fixed in the floorplan. Positions are the lower-left
corners of the macros in um, from the die's origin.

================================== ================= ================= ===========
Instance                           Macro             Position          Orientation
================================== ================= ================= ===========
``u_lane[l].u_eb.u_ram``, l = 0..7 fakeregfile_64x64 (22.160, y_l)     N
``u_slice[0].u_unit.u_mem.u_ram``  fakeram7_256x256  (66.518, 4.176)   N
``u_slice[1].u_unit.u_mem.u_ram``  fakeram7_256x256  (99.768, 4.176)   FN
``u_slice[2].u_unit.u_mem.u_ram``  fakeram7_256x256  (66.518, 149.184) N
``u_slice[3].u_unit.u_mem.u_ram``  fakeram7_256x256  (99.768, 149.184) FN
``u_dispatch.u_qtab.u_ram``        fakeram7_256x32   (54.158, 97.680)  N
================================== ================= ================= ===========

The register files sit in one column, each centred in its lane's band, at
y_l = 2.736, 31.872, 61.008, 90.144, 119.232, 148.368, 177.504 and
206.640 um. The slice memories stand in back-to-back pairs, slices 0 and 1 at
the south and 2 and 3 at the north. Slices 0 and 2 face their pins west,
toward the dispatcher, and slices 1 and 3 are mirrored to face theirs east,
toward the output strip. The kit's memories ship with no layout, so the
block's GDS holds only their outlines, and the chip's GDS merge must supply
them as for any other copy of them.

Pin order
---------

The place of every signal pin is committed in ``views/pins``, one file for
each edge with pins (``west.txt``, ``east.txt`` and ``north.txt``). Each line
gives a pin, its layer and its position along the edge in um. The west and
east files run from south to north, and the north file from west to east.
The south edge has no pins. Use these files, not the placement script, when
you route the chip's wiring to the block. ``make pin-orders`` writes them from
the routed DEF, and ``make pin-orders-check`` compares them with it.

============ ===== ====== ==================================================
Edge         Layer Pins   Order
============ ===== ====== ==================================================
West         M4    536    eight lane bands of 67 pins, lane 0 at the south
East         M4    1036   four channel bands of 259 pins, channel 0 at the
                          south
North        M5    186    AHB, scan, ``core_clk`` and ``core_rst_n``, fill
                          status
============ ===== ====== ==================================================

The order follows the flow of data through the block from west to east.

The west edge faces the link's PHY. Each lane has its own band, an eighth of
the core height, in the same order as the lane strip and the column of
register files behind it, so the input registers, write logic and elastic
buffer of a lane sit directly behind its pins. The lane's reset and clock are
placed at the middle of its band, between data bits 31 and 32, so that the
lane's clock tree stays inside the band and reaches all 65 input registers
with little insertion delay. The lane inputs have only 150 ps of minimum
input delay against the clock at the pin, and every picosecond of insertion
must be repaid in hold delay, so route the PHY's clock and data of one lane
together to its band.

The east edge faces the HBM PHY strip. Each channel has its own band, a
quarter of the core height, beside its slice. The output strip between the
memories and the edge holds each slice's output queue and port registers in
front of its band, because the channel ports leave only 301 ps inside the
block. ``chS_valid``, ``chS_ready`` and ``chS_tag`` are placed at the middle
of the band, between data bits 127 and 128, because ``chS_ready`` drives the
load enable of all 258 port registers of its channel through a buffer tree
that must reach both ends of the band within that budget.

The short north edge carries the few and slow signals, from west to east: the
AHB port beside the AHB slave in the north-west corner, the scan pins,
``core_clk`` and ``core_rst_n`` at the middle, where the trunk of the core
clock tree starts, and the fill status of the four slices beside the fill
registers in the north-east corner.

Clocks
------

Every clock enters at its own pin and is buffered there. The lane inputs are
timed against the clock at the pin, and the channel, fill and AHB ports from
the mean clock arrival at the block's registers, so balance the chip's clock
to each pin by the insertion below. Insertion is the late arrival at the
registers and macro clock pins, with the block's 5% derate, from the clock
edge at the pin.

============= ========== ========== =========== ==========
Clock         SS, ps     FF, ps     Skew SS, ps Limit
============= ========== ========== =========== ==========
``core_clk``  324.1      214.2      28.1        350 / 80
``rx_clk[0]`` 143.1      87.9       1.9         350 / 80
``rx_clk[1]`` 141.3      88.6       3.8         350 / 80
``rx_clk[2]`` 132.4      82.1       3.4         350 / 80
``rx_clk[3]`` 133.8      82.8       2.7         350 / 80
``rx_clk[4]`` 134.5      85.1       9.6         350 / 80
``rx_clk[5]`` 132.1      83.0       3.4         350 / 80
``rx_clk[6]`` 137.9      86.8       9.0         350 / 80
``rx_clk[7]`` 136.8      84.9       1.9         350 / 80
``hclk``      136.7      83.8       3.0         none
============= ========== ========== =========== ==========

The lane trees stay within the 150 ps planned for them at SS. ``scan_clk``
reaches every register through the test clock multiplexers, which add one
cell to each tree, and is used in shift mode only.

Resets
------

Every domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer inside the block, so you may drive
the pins from any clock. At power-up, hold every reset pin low together, with
every clock running, for at least 16 cycles of the slowest functional clock,
a lane clock (41 ns). The order of release does not matter, because each
domain waits for the others' reset status. A lone core or lane reset must
also last that long, and ``hresetn`` alone may be as short as one ``hclk``
cycle. The Specification (Resets) says what each reset clears.

Crossings
---------

Sixteen Gray pointer buses cross between the lane clocks and ``core_clk``.
Each lane sends its 7-bit write pointer from ``rx_clk[l]`` to the core, and
the core sends the lane's 7-bit commit pointer back, each into a two-flop
synchronizer. The core also reads each lane's 64-entry flag array through a
multiplexer into a core register, which needs no synchronizer because the
synchronized write pointer has already passed the entry. Every crossing
starts and ends inside the block, so you add no chip-level constraint for
them.

The per-bus report, *Gray buses and synchronizers of pbuf*, is kept in
``reports/``. ``make gray-report`` writes it from the routed database, with a
timer session at SS and one at FF. Its worst figures are:

=========================== ============== ======== ======== ==============================
Figure                      Limit          SS, ps   FF, ps   Where
=========================== ============== ======== ======== ==============================
Gray pointer delay          700 ps or less 481.8    220.7    lane 1 commit pointer
Gray pointer spread         250 ps or less 58.7     30.6     lane 4 write pointer
Flag read delay             700 ps or less 552.8    266.1    lane 6 flag read
Flag read spread            250 ps or less 150.2    72.1     lane 0 flag read
First-stage slack, pointers 470 ps or more 731.0    823.6    lane 1 write pointer
First-stage slack, all      470 ps or more 552.3    734.7    ``u_core_rst.reset_stage2``
=========================== ============== ======== ======== ==============================

The flow writes one parasitics file, because the kit's extraction rules hold
a single model with no process corner, and the report reads that file at both
corners. The spread counts the launching clock's latency at each flip-flop;
the capture clock's skew is bounded by the clock limits above.

Test
----

Hold ``scan_mode`` low in functional mode. In shift mode set ``scan_mode``
and ``scan_en`` high and clock ``scan_clk`` (100 MHz): ``scan_mode`` selects
``scan_clk`` for every register and bypasses the reset synchronizers, so keep
every reset pin high while shifting. The clock gates take ``scan_en`` as
their test enable. The tester drives every input and strobes every output a
fifth of the ``scan_clk`` period (2 ns) from the clock's edge.

There are 17 chains, each in one clock domain. ASAP7's scan flip-flop has
only an inverted output, so a chain inverts at each stage, and the flush test
(``make scan-flush``) accounts for it.

========= ================ ============ ================================
Chain     Domain           Flip-flops   Ports
========= ================ ============ ================================
0 to 7    ``rx_clk[l]``    163 each     ``scan_in[l]``, ``scan_out[l]``
8         ``hclk``         85           ``scan_in[8]``, ``scan_out[8]``
9 to 16   ``core_clk``     1,344 or     ``scan_in[16:9]``,
                           1,345 each   ``scan_out[16:9]``
========= ================ ============ ================================

The two stages of each reset synchronizer are plain flip-flops and on no
chain. No chain ends on a synchronizer's first stage.

Power
-----

The block has one supply domain, VDD at 0.7 V and VSS, fed from the bumps
above it through the M9 and M8 straps. On the workload of the bench
(``test=workload``, 27.2 us) at 1.0625 GHz and the typical corner, the block
draws 99.6 mW, of which 80.9 mW is in the memories: their own Liberty power
plus the specification's assumed 5, 1.5 and 1 mW per memory at full rate,
which the sign-off adds. By unit, with each memory's own Liberty power in its
unit and the assumed 33 mW on top, the block draws:

=================================================== ==========
Unit                                                mW
=================================================== ==========
Lane register files (``u_lane[l].u_eb``)            32.5
Slices, with their memories (``u_slice[s].u_unit``) 15.5
Dispatcher and queue table (``u_dispatch``)         4.6
Lane cores (``u_lane[l].u_core``)                   3.1
Lane receivers (``u_lane[l].u_rx``)                 0.8
AHB registers (``u_regs``)                          0.7
Clock trees                                         3.7
Other buffers and repair                            5.6
Assumed memory power                                33.0
=================================================== ==========

The static IR drop is 1.47% on VDD and 1.63% on VSS (10.3 and 11.4 mV), both
at the lane register files, with one source point on each M9 strap under each
16 um bump, the bumps on a 50 um grid with VDD and VSS alternating. The limit
of 3% is the block's whole budget as the specification states it. When the
chip's own grid drop is added, the two levels share the limit, so the chip
must hold its drop to the bump and the block's drop from the bump together
within it. ``scripts/drop_map.py`` draws the drop map of a sign-off run.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff``. It reads the database that ``HANDOFF_DB`` names, by
default the flow's ``7_eco.odb`` after the electrical ECO, and takes the DEF
and GDS beside it. Each view is written in a session of its own by one of the
``flow/handoff_*.tcl`` scripts, and the whole run takes about two and a half
minutes.

======================================== ============================================ =============
File                                     Contents                                     In ``views/``
======================================== ============================================ =============
``pbuf.odb``, ``pbuf.def``, ``pbuf.gds`` copies of the routed database, DEF and GDS   checksum
``pbuf.v``                               netlist without supplies, fillers and taps   checksum
``pbuf_supplies.v``                      every instance with its VDD and VSS pins     checksum
``pbuf_slow.spef``, ``pbuf_fast.spef``   extracted parasitics                         checksum
``pbuf.lef``                             abstract with the pins as placed             file
``pbuf_slow.lib``, ``pbuf_fast.lib``     timing models of mode ``func``               file
``func.sdc``, ``shift.sdc``              standalone constraints of both modes         file
``model_slow.rpt``, ``model_fast.rpt``   models against flat timing                   no
======================================== ============================================ =============

The slow corner is SS at 0.63 V and 100 C, and the fast corner is FF at
0.77 V and 0 C. The memories have a typical view only, derated by 10% either
way at both corners, so every figure through a memory is an estimate.

The ASAP7 platform has one file of extraction rules with a single model, and
its layer resistance and capacitance do not change with the corner. Both SPEF
files are therefore extracted with the same rules and are identical. Only the
cell libraries differ between the corners.

``func.sdc`` and ``shift.sdc`` hold the constraints of each mode as the timer
reads them on the routed database, with clocks propagated and both corners
loaded. They source nothing. Every port delay is a number against its clock,
with the register clock pin nearest the mean clock arrival as its reference
pin. The first lines name the mode, the commit of the source constraints and
the SHA-256 of the database. The written files carry no comments, so the
reasons for the exceptions stay in ``constraints/`` and the Timing exceptions
page. ``make handoff`` reads each written file again and stops unless it gives
the same worst setup slack, TNS and hold slack at both corners as the source
constraints. These files time the flat block, as the sign-off does. At the
top, time the block by its models.

Each timing model is written with only its own corner's libraries loaded,
because with both loaded the fast model takes the slow clock-to-output. The
constraints are ``func.sdc`` without its ``set_driving_cell`` lines, because
the model would otherwise count the clock port's driving cell into every arc.
There is no model of mode ``shift``. The clock insertion delay stands in clock
tree path arcs on the clock pins, so time the model with propagated clocks.
Its output arcs are nominal for the corner, so apply the chip's 5% derates to
the block's instance as to any cell. ``model_slow.rpt`` and
``model_fast.rpt`` time 18 ports of the lanes, channels, fill status and AHB
port both ways, and the model agrees with flat timing within 0.4 ps at both
corners.

``pbuf.gds`` is the signed-off GDS written again by KLayout without its time
stamps (``scripts/gds_copy.py``), because the flow's merge dates every
stream, and a dated GDS never gives the same checksum twice.

After a new layout, run ``make handoff`` and then ``make handoff-update``,
and commit ``views/``. ``make handoff-check`` compares the large views in
``build/handoff`` with ``views/MANIFEST.sha256``, and the sign-off compares
the committed text views and the manifest with those in ``build/handoff``.
Two builds from the same database gave identical files, and so did a build
at two threads against one at four. The SPEF files name the layout tool's
version in their header, so a new version of the tool changes their
checksums.

Release 1.1
-----------

Release 1.1 is the 1.0 layout with an ECO: the interrupt output ``irq`` and
its registers, and spare cells for later metal-only changes. Everything on
this page holds for it, with the differences below. Its figures come from
run 016.

``irq`` is on the north edge, on M5 at x = 64.572 um, between ``hresp`` and
``scan_clk``, with the pin shape and spacing of the AHB outputs. No other pin
moved, and the north edge now has 187 pins. Time it as the AHB outputs: 1.0 ns
of output delay against ``hclk``, minimum 0. Its crossing from the core into
``hclk`` is a two-flop synchronizer, so it needs nothing at the top.

The new flip-flops hang on seven leaves of the core tree and three of the
``hclk`` tree. The core tree kept its insertion of 324.1 ps and skew of
28.1 ps, and the ``hclk`` tree moved from 136.7 to 137.5 ps of insertion,
with 2.8 ps of skew, at SS. Chain 8 (``hclk``) now holds 89 flip-flops, and
chains 9 to 16 hold 1,344 to 1,358.

The 74 spare groups sit on a staggered grid over the rows, with more groups
along the macros' edges and the pin strips, so that every logic cell is within
15.1 um of one. A group is ten cells named ``spare_gNN_KIND``: two INVx1, a
NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1 and a BUFx2 in RVT, two DFFHQNx1 in
LVT, and one TIELOx1 that ties every input and both clocks low. In all there
are 740 cells and 92.8 um2. Their outputs are open, they are on no scan chain,
and they are marked so that no repair tool touches them. To use one, cut its
inputs from the group's tie net (``spare_gNN_tie_lo``) and route them and its
output in metal.

The views of release 1.1 are in ``views_1_1``, written by ``make eco-handoff``
from the ECO's database into ``build/handoff_1_1`` and copied there by ``make
eco-handoff-update``. ``views`` stays as released for 1.0.

Release 1.2
-----------

Release 1.2 is the 1.1 layout with a change in metal alone: from this release
``LOCK_LOSSES`` counts, and ``IRQ_STATUS.LOCK_LOST`` is set by, a loss of lock
only while ``CONTROL.RX_ENABLE`` is 1, so that clearing ``RX_ENABLE`` to
retrain a link no longer counts as a link fault. The Interface page gives the
rule. Every cell, pin and clock tree is as in 1.1, and so is everything on
this page, with the differences below. Its figures come from run 020.

Two spare cells of the group ``spare_g38``, 3.3 um from the event register
``u_regs.lock_loss_event``, are in use:

=================== ============== =========================================
Cell                Function       Pins
=================== ============== =========================================
``spare_g38_inv0``  inverter       A: the loss net (``_33190_``);
                                   Y: ``eco12_lock_loss_n``
``spare_g38_nor2``  NOR2           A: ``eco12_lock_loss_n``; B: QN of
                                   ``u_regs.control_rx_enable``
                                   (``_11364_``); Y: ``eco12_lock_loss_gated``
                                   to the event register's D
=================== ============== =========================================

Five nets were routed again, on M2 to M4 and V1 to V3 only, so the masks of
M5 to M9 and V4 to V8 are those of 1.1. ``build/eco_1_2/layout/changes.txt``
lists the used spares with every pin, and ``make eco12-layout`` writes it.

Of the 740 spare cells, 738 remain. Every group but ``spare_g38`` keeps all
nine of its cells (two INVx1, a NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1, a
BUFx2 and two DFFHQNx1), and ``spare_g38`` keeps its second inverter
(``spare_g38_inv1``), the NAND2x1, the AOI22x1, the OAI22x1, the BUFx2 and
both flip-flops. The group's tie net still ties every input it had but the
three that the change cut.

The views of release 1.2 are in ``views_1_2``, written by ``make
eco12-handoff`` into ``build/handoff_1_2`` and copied there by ``make
eco12-handoff-update``. The abstract has the same pins and obstructions as
the 1.1 one, with the supply pins listed first, since the 1.2 database is
read back from its DEF. No entry of the timing models differs from 1.1's by
more than 0.04 ps. ``views`` and ``views_1_1`` stay as released.

Release 2.0: 1.2 GHz grade
--------------------------

Release 2.0 is a faster grade of release 1.2: ``core_clk`` at 833.333 ps
(1.2 GHz), the same function and a new layout. It drops into the place of
release 1.2. Its figures come from run 027 and the closing run 028, which
rebuilt the same layout and views from a clean checkout.

What stays as in release 1.2:

- The outline, the 13 macros' positions, every signal pin with its layer,
  side and position, and the pin orders. The sign-off's ``[frozen]`` check
  compares ports, pins, pin order and outline with the routed 1.2 DEF, and
  ``views_2_0/pins`` equal ``views_1_2/pins``.
- The supply pins: the 29 VDD and 29 VSS straps on M9 of the abstract are
  equal in layer and rectangle to release 1.2's (``make supply-pins``), so
  the bumps of release 1.2 serve.
- The interface, the registers, the resets, the scan chains (17, scanned at
  ``scan_clk`` in ``shift``) and every timing exception; the exceptions page
  holds for the grade, and the grade's constraints only change the core
  period and its uncertainty.
- The port budgets in nanoseconds: 612 ps outside the channel ports and 425
  ps outside the fill outputs, counted from the mean clock arrival.

What changes:

- Timing models: ``views_2_0/pbuf_slow.lib`` and ``pbuf_fast.lib``, written
  at 833.333 ps. Inside the block the channel ports have 196.3 ps and the
  fill outputs 383.3 ps.
- Clock trees: ``core_clk`` 325.5 ps of insertion at SS with 61.0 ps of
  skew, the memories' clocks one tree level ahead of the registers, and
  every clock port on an SLVT buffer.
- Power and drop: 110 mW at the workload (99.7 mW in release 1.2), with
  the macros' power scaled to 1.2 GHz, and a static drop of 1.61% on VDD
  and 1.80% on VSS (1.47% and 1.63% in release 1.2), within the 3% of each
  rail, on the same grid and bumps (sign-off of the closing run 028; run
  026's layout gave the same).
- The netlist, the DEF and the GDS are new, with 47,929 placed cells (taps,
  fill, decaps and macros left out) and 890 spare cells in 89 groups, none
  in use. ``views_2_0/MANIFEST.sha256`` holds
  their checksums, ``views_2_0/gray_buses.rst`` the per-bus Gray report.

Release 2.2: the grade with three faults mended
-----------------------------------------------

Release 2.2 replaces release 2.1's grade. Its outline, macros, signal pins,
pin orders (``views_2_2/pins`` equal ``views_1_2/pins``), the 58 supply-pin
shapes on M9, the scan ports and the number, clock domain and rule of the
chains are those of releases 1.2 to 2.1, so it drops into their place. It
is released at commit ``5b6d028`` (run 042); its figures come from run 041,
the closing run that signed it off. ``views_2_2/`` holds its views, and releases 2.0 and 2.1 stay buildable
from their release commits with ``views_2_0/`` and ``views_2_1/`` as
released.

What changes for a top and its software:

- The control port (specification, Control port). A one-cycle ``hresetn``
  near the end of a core reset no longer repeats the last write before the
  reset, and after any ``hresetn`` pulse the port takes transfers only from
  the fifth rising edge of ``hclk``, with a zero-wait OKAY and no effect
  before it. An access that starts just after a core reset can get ERROR
  for a few ``hclk`` cycles more than before, while the port makes sure no
  clear of its request toggle is still on its way to the core.
- The epoch (specification, Sequence numbers and epoch). Every core reset,
  power-up included, advances the epoch, and nothing clears it, so a read
  side must take the first epoch it sees after a chip power-up as it comes,
  and must not expect 0.
- One more crossing inside the block, the request toggle's clearing flag
  from ``hclk`` to ``core_clk``, constrained like the other toggles.
- Timing models: ``views_2_2/pbuf_slow.lib`` and ``pbuf_fast.lib``.
  Setup is +2.91 ps at func SS on the ready inputs and hold +0.49 ps at func
  FF. 100 port registers of channel 3 keep under 5 ps of hold at FF, so a top
  that adds skew at ``ch3_ready`` should time those paths flat.
- Power: 109.866 mW at the workload (109.876 mW in release 2.1), and a
  static drop of 1.62% on VDD and 1.80% on VSS, on the same grid and bumps.
  ``reports/power_groups_2_2.txt`` splits it by group and by unit.
- The netlist, the DEF and the GDS are new, with 46,604 placed cells.
  ``views_2_2/MANIFEST.sha256`` holds their checksums and
  ``views_2_2/gray_buses.rst`` the Gray report, which now has a row for the
  third stage of each reset synchronizer.
- The order of the flops inside each chain, the length of the ``hclk``
  chain (two flops more) and the lengths of the ``core_clk`` chains (one
  flop more in all). A pattern set must be regenerated from ``views_2_2``'s
  netlist.

The chains of release 2.2, read from its routed database by ``make
grade-chain-table``:

===== =============== ================ ======== ===== ============ ====================
Chain Scan input      Scan output      Domain   Flops Clock leaves Hops within one leaf
===== =============== ================ ======== ===== ============ ====================
0     ``scan_in[0]``  ``scan_out[0]``  rx_clk_0 163   7            156 of 162
1     ``scan_in[1]``  ``scan_out[1]``  rx_clk_1 163   10           153 of 162
2     ``scan_in[2]``  ``scan_out[2]``  rx_clk_2 163   11           152 of 162
3     ``scan_in[3]``  ``scan_out[3]``  rx_clk_3 163   6            157 of 162
4     ``scan_in[4]``  ``scan_out[4]``  rx_clk_4 163   11           152 of 162
5     ``scan_in[5]``  ``scan_out[5]``  rx_clk_5 163   10           153 of 162
6     ``scan_in[6]``  ``scan_out[6]``  rx_clk_6 163   5            158 of 162
7     ``scan_in[7]``  ``scan_out[7]``  rx_clk_7 163   6            157 of 162
8     ``scan_in[8]``  ``scan_out[8]``  hclk     91    6            85 of 90
9     ``scan_in[9]``  ``scan_out[9]``  core_clk 1348  95           1253 of 1347
10    ``scan_in[10]`` ``scan_out[10]`` core_clk 1347  121          1226 of 1346
11    ``scan_in[11]`` ``scan_out[11]`` core_clk 1348  100          1248 of 1347
12    ``scan_in[12]`` ``scan_out[12]`` core_clk 1348  58           1290 of 1347
13    ``scan_in[13]`` ``scan_out[13]`` core_clk 1347  91           1256 of 1346
14    ``scan_in[14]`` ``scan_out[14]`` core_clk 1348  75           1273 of 1347
15    ``scan_in[15]`` ``scan_out[15]`` core_clk 1347  63           1284 of 1346
16    ``scan_in[16]`` ``scan_out[16]`` core_clk 1348  86           1262 of 1347
===== =============== ================ ======== ===== ============ ====================


Release 2.1: the grade laid out again
-------------------------------------

Release 2.1 replaces release 2.0's layout of the 1.2 GHz grade. It has the
same RTL (release 1.2's), function, limits, outline, ports, pins, pin order
and supply pins, so it drops into the place of release 1.2 and of release
2.0. It is released at commit ``32fab43`` (run 039); its figures come from
run 038, the closing run that signed it off, and ``views_2_1/`` holds that
layout's views, equal to its manifest.
Release 2.0 stays buildable from its release commit ``ce6eedb``, and
``views_2_0/`` stays as released.

What stays as in release 2.0:

- The outline, the macros, every signal pin, the pin orders
  (``views_2_1/pins`` equal ``views_1_2/pins``) and the 58 supply-pin
  shapes on M9.
- The scan ports, the number of chains and each chain's length and clock
  domain, and the rule that no chain ends on a synchronizer's first stage.
  Test programs that address a chain by its ports and length need no change.
- The constraints, the port budgets and every timing exception.

What changes:

- The order of the flops inside each chain. The chains are reordered by
  clock leaf after the clock tree, so 11,543 of the 12,156 hops join two
  flops on one leaf (4,740 in release 2.0). A pattern set written for
  release 2.0's netlist must be regenerated from ``views_2_1``'s netlist,
  since the bit positions along each chain moved. Every chain still shifts
  inverted at each flop (``SDFH`` has only ``QN``).
- Timing models: ``views_2_1/pbuf_slow.lib`` and ``pbuf_fast.lib``.
- Power: 109.876 mW at the workload (109.894 mW in release 2.0, 99.7 mW in
  release 1.2), and a static drop of 1.61% on VDD and 1.80% on VSS, on the
  same grid and bumps (sign-off of run 038). ``reports/power_groups_2_1.txt``
  splits the power by group and by unit; its memory figures are estimates.
- Threshold flavours: 3,196 logic cells off the clock network have a
  higher flavour than the repair left them (761 of them from SLVT to RVT),
  where every path through them keeps 20 ps of setup; the SLVT share is
  2.8%.
- Timing at the ports: setup +0.45 ps at func SS on the ready inputs, and
  hold +0.70 ps at func FF (``u_slice[3].u_unit.cell_out`` from
  ``ch3_ready``); 9 port registers keep under 5 ps of hold at FF, so a top
  that adds skew at the ready inputs should time them flat.
- The netlist, the DEF and the GDS are new, with 46,635 placed cells and
  890 spare cells in 89 groups, none in use. ``views_2_1/MANIFEST.sha256``
  holds their checksums and ``views_2_1/gray_buses.rst`` the Gray report.

The chains of release 2.1, read from its routed database by ``make
grade-chain-table``:

===== =============== ================ ======== ===== ============ ====================
Chain Scan input      Scan output      Domain   Flops Clock leaves Hops within one leaf
===== =============== ================ ======== ===== ============ ====================
0     ``scan_in[0]``  ``scan_out[0]``  rx_clk_0 163   17           146 of 162
1     ``scan_in[1]``  ``scan_out[1]``  rx_clk_1 163   7            156 of 162
2     ``scan_in[2]``  ``scan_out[2]``  rx_clk_2 163   10           153 of 162
3     ``scan_in[3]``  ``scan_out[3]``  rx_clk_3 163   9            154 of 162
4     ``scan_in[4]``  ``scan_out[4]``  rx_clk_4 163   5            158 of 162
5     ``scan_in[5]``  ``scan_out[5]``  rx_clk_5 163   8            155 of 162
6     ``scan_in[6]``  ``scan_out[6]``  rx_clk_6 163   6            157 of 162
7     ``scan_in[7]``  ``scan_out[7]``  rx_clk_7 163   11           152 of 162
8     ``scan_in[8]``  ``scan_out[8]``  hclk     89    8            81 of 88
9     ``scan_in[9]``  ``scan_out[9]``  core_clk 1348  48           1300 of 1347
10    ``scan_in[10]`` ``scan_out[10]`` core_clk 1347  57           1290 of 1346
11    ``scan_in[11]`` ``scan_out[11]`` core_clk 1348  79           1269 of 1347
12    ``scan_in[12]`` ``scan_out[12]`` core_clk 1347  73           1274 of 1346
13    ``scan_in[13]`` ``scan_out[13]`` core_clk 1348  85           1263 of 1347
14    ``scan_in[14]`` ``scan_out[14]`` core_clk 1347  89           1258 of 1346
15    ``scan_in[15]`` ``scan_out[15]`` core_clk 1348  72           1276 of 1347
16    ``scan_in[16]`` ``scan_out[16]`` core_clk 1347  46           1301 of 1346
===== =============== ================ ======== ===== ============ ====================

Open items
----------

- The memories' Liberty views are typical only, so every timing and power
  figure through a memory is an estimate, derated by 10% for timing.
- The sequence wrap from 2^32-1 to 1 is shown by a bench run outside the
  sign-off (``make sequence-wrap``), because its queue table must be preloaded
  inside the design.
