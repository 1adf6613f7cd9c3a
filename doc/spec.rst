Donaghadee-PBUF specification
=============================

Donaghadee-PBUF is the ingress tail cache of one 200 Gb/s link of a router
buffer chip. Eight 25.78125 Gb/s lanes arrive on the west edge, each on its own
recovered clock. The block deskews and descrambles them, merges one word of
every lane into a 64-byte cell, stamps the cell with its queue's next sequence
number and writes it into one of four slice memories. Each slice drains its
cells over a 256-bit valid/ready port on the east edge to its HBM
pseudo-channel controller. The chip carries eight instances, one per ingress
link.

The block is one flat level, ``pbuf``, in ASAP7 at 1.0625 GHz. The ports and
registers are specified in the Interface page, and the chip-level rules in
the integration notes.

Clocks and modes
----------------

========== ============= ============================ ======================
Clock      Source        Period in the constraints    Relation
========== ============= ============================ ======================
core_clk   chip PLL      941.176 ps (1.0625 GHz)      main clock
rx_clk_0-7 PHY recovered 2559.7 ps (390.625 MHz +     each asynchronous to
                         100 ppm)                     all others
hclk       fabric        2000 ps (500 MHz)            asynchronous to core
scan_clk   test pin      10000 ps (100 MHz)           shift mode only
========== ============= ============================ ======================

The block has two modes. In functional mode (``func``) ``scan_mode`` is low.
In scan shift mode (``shift``) ``scan_mode`` and ``scan_en`` are high, and a
test clock multiplexer ahead of every functional clock tree selects
``scan_clk``, so every register shifts on ``scan_clk``.

The eight lanes of a link must share one mean frequency, so that their skew
stays within the 24 words that the block absorbs. They come from one
transmitter and differ only by jitter and wander. The ±100 ppm of the table
bounds the link, not the difference between its lanes. When a lane drifts out
of the skew window, a lane buffer fills. The overflow is reported (``LANE_l``,
``LANE_OVERFLOW`` and the loss of lock), but the cells are not protected while
the lane stays outside the window.

Data path
---------

Lane words
~~~~~~~~~~

On each rising edge of ``rx_clk[l]`` the PHY delivers one word on
``rx<l>_data[63:0]`` and ``rx<l>_ctrl``. Bit 0 is the first bit on the line.
There is no valid signal, so every edge carries a word. The word kinds are:

======================== ======= ===============================================
Kind                     ctrl    Payload
======================== ======= ===============================================
Data                     0       scrambled cell data
Idle                     1       scrambled, payload ignored
Alignment marker         1       not scrambled, equal to the lane's marker value
======================== ======= ===============================================

The marker value of lane *l* is ``64'hA5C3_5A3C_96E1_0F00 + l``. A word with
``ctrl`` low is never a marker.

Descrambling
~~~~~~~~~~~~

Every word except a marker is scrambled by the self-synchronous scrambler
x^58 + x^39 + 1. Markers neither pass through the scrambler nor advance it.
Number the scrambled bits of one lane as one stream *s*, skipping markers, with
bit *i* of a word following bit 63 of the word before it. The descrambled bit
is then ``d[n] = s[n] ^ s[n-39] ^ s[n-58]``. The descrambler keeps the last
scrambled word of its lane, so the first word after a restart of the lane can
be wrong, and every later word is exact. The transmitter always sends at
least one idle or data word between a marker and the next cell, so no cell is
lost to this.

Cells
~~~~~

When the lanes are aligned, the words at one position of all eight lanes form
one merged word of 8 x 65 = 520 bits. If all eight are data words, they are
one cell: the descrambled word of lane *l* is ``cell[64*l+63:64*l]``. If all
eight are markers, the position is a marker position. If all eight have
``ctrl`` high and none is a marker, the position is idle. Any other mixture is
an alignment error.

The first 8 bytes of a cell, the descrambled word of lane 0, are its header:

============ ================================================================
Bits         Field
============ ================================================================
7:0          queue id, 0 to 255
15:8         epoch, written by the block
31:16        passed through unchanged
63:32        sequence number, written by the block
============ ================================================================

A cell is delivered as two 256-bit halves. The first half is
``cell[255:0]`` (lanes 0 to 3, with the stamped header), the second
``cell[511:256]`` (lanes 4 to 7).

Sequence numbers and epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue table holds, for each of the 256 queues, the next sequence number.
A cell is stamped with its queue's entry *n*, and the entry is replaced by 1
if *n* is 2^32-1 and by *n* + 1 otherwise. After the table is cleared every
entry is 0, so a queue's numbers run 0, 1, 2, ... 2^32-1, 1, 2 and so on, and
0 appears only on the first cell of a queue after a clearing pass.

The read side restores order per queue across the four channels, and needs
to know when the numbering restarted. Number 0 alone does not tell it,
because after a core reset the new cell 0 can be held in a stalled slice while
later cells of the same queue are delivered through other slices. Every cell
therefore also carries the 8-bit epoch. From release 2.2 every core reset,
power-up included, advances the epoch by exactly one, modulo 256. The epoch
is never cleared, so its value after power-up is arbitrary, and a read side
that lives through a core reset never holds the new value. The read side
restarts at a chip power-up. In releases 1.0 to 2.1 a core reset in which all
eight lanes are seen in reset together, in any cycle, clears the epoch to 0,
and every other core reset advances it by one. The epoch takes its new value
in the first cycle after the reset. A read side that sees a new epoch for a queue discards its
expectation and any cells of the older epoch that it holds for that queue, and
waits for number 0 of the new epoch. The slices lose their contents in a core
reset, so no cell of an older epoch arrives after one of the new epoch. The
read side must always accept the cell it expects, even when its reorder store
is full, or it can deadlock. A queue that receives no cell through 256 core
resets in a row sees its epoch come round again, and its next cell 0 can then
be taken for an old one. The read side sees core resets only through the
epochs of the cells it receives, so it cannot count them. Whatever resets the
core must count instead: software that resets the core 256 times with no
cell delivered must also restart the read side.

Pipeline
~~~~~~~~

A cell passes these stages, counted from the cycle in which the lane buffers
are read (cycle 0). The limit from buffer read to the second half written in
its slice memory is 10 cycles. Up to two flight registers may be added where
placement needs them, never inside the queue table's read and write-back loop
(cycles 3 and 4), which must let the next read see the write; where one is
added, a test measures the latency. No release so far adds one.

===== ==================================================================
Cycle Stage
===== ==================================================================
0     read address and enable at all eight lane buffers
1     memory data (registered inside the macro) and the lane's flag reach
      the lane's core register
2     descrambled word and marker compare registered
3     the aligner forms the cell; queue id taken from the header; queue
      table read issued
4     table data out, plus one, write back issued; slice choice (compare,
      select and occupancy update in this one cycle)
5     first half, with the stamped header, into the chosen slice's staging
6     first half written to the slice memory; second half into staging
7     second half written
===== ==================================================================

Lane receivers
--------------

Write side
~~~~~~~~~~

The write side of lane *l* runs on ``rx_clk[l]``. It registers every word at
the pins, then writes it into the lane's 64-word elastic buffer (a 64x64
two-clock register file) at the low six bits of its 7-bit write pointer,
stores the ``ctrl`` bit in a 64-entry flag array of flip-flops at the same
index, and advances the pointer. The pointer is published to the core as a
7-bit Gray code from a register.

The buffer is full when the write pointer is 64 ahead of the synchronized
read pointer. A word that arrives while the buffer is full is refused. Each
refused word flips the lane's overflow toggle. The core clock is faster than
any lane clock, so the core sees every flip.

The write side writes nothing while its own reset is asserted or while it sees
the core's reset status. A word is written only if the lane was out of reset
and saw the core running both when the word was registered at the pins and
when it is written.

Read side
~~~~~~~~~

The read side of lane *l* runs on ``core_clk``. It synchronizes the Gray write
pointer and keeps two read pointers:

- the commit pointer, which counts words that have left the lane pipeline,
  is published to the write side as a 7-bit Gray code, and so protects every
  word still in flight;
- the fetch pointer, which addresses the buffer and runs up to three words
  ahead of the commit pointer.

The flag of a word is read from the write side's flag array through a 64-to-1
multiplexer that the core's registered read address selects. The word and
its flag are safe to read because the synchronized write pointer has already
passed them.

Alignment
~~~~~~~~~

The aligner has two states.

In search, each lane reads on its own, one word a cycle while its buffer has
one, and discards what it reads. When a lane finds its marker at the end of
its pipeline, it commits the marker, squashes the words behind it (they are
read again later), sets its fetch pointer to the word after the marker, and
holds there. When all eight lanes hold, the aligner enters lock. If the first
lane to hold has 28 words waiting behind its marker before the eighth lane
holds, the aligner releases every lane and searches again.

In lock, the aligner reads all eight lanes in step, at most once every two
cycles, when every lane has a word. Each merged word is a cell, a marker
position or an idle position. A cell is handed to the dispatcher. Lock is
lost, and the aligner searches again, on an alignment error, on an overflow
toggle of any lane, when any lane's reset status is seen, and when
``CONTROL.RX_ENABLE`` is low. While ``RX_ENABLE`` is low the lanes keep
reading and discarding words, so the buffers do not fill. In releases 1.0 and
1.1 each loss of lock from the locked state counts once in ``LOCK_LOSSES``.

From release 1.2, a loss of lock counts in ``LOCK_LOSSES`` and sets
``IRQ_STATUS.LOCK_LOST`` only if ``RX_ENABLE`` is 1 in the core cycle in which
lock is lost. Clearing ``RX_ENABLE`` still takes the block out of lock
(``STATUS.LOCKED`` falls and no cell is taken), but it counts nothing and
raises no interrupt. Software clears ``RX_ENABLE`` on purpose, to retrain the
link for example, and a count that included those disables would say nothing
about the health of the link. A loss from a link cause (alignment error, lane
overflow or lane reset) while ``RX_ENABLE`` is 1 counts and sets ``LOCK_LOST``
as in release 1.1. The Interface page gives the outcome when a link cause
meets the write that clears ``RX_ENABLE``.

The first lane to hold means every lane that holds in the first cycle in
which any lane holds. Its waiting words are those between its marker and the
core's copy of the write pointer. A cell already in the aligner when lock is
lost to an overflow or a lane reset is still delivered, because its words were
read before the event. A merged word in which only some lanes hold a valid
word is an alignment error. While ``RX_ENABLE`` is low no lane holds at a
marker, so ``LANE_HELD`` reads 0, and markers are still counted.

Lane buffer overflow
~~~~~~~~~~~~~~~~~~~~

A lane whose buffer fills drops lock through its overflow toggle, so no cell
is merged across the gap of the refused words. After an overflow, the
lane does not hold at any marker written before the refused word: it searches
on until its commit pointer reaches the write pointer that was seen with the
overflow. Otherwise the aligner could lock again on a marker still in the
buffer and merge cells across the gap. Each lane's markers (counted once, when
they leave the lane pipeline, in search and in lock) and overflow events are
counted in its ``LANE_l`` register. The overflow toggle, like the write
pointer, is cleared only when the lane and the core are both in reset, so a
lane reset alone never shows the core a false overflow. A buffer that fills
while the core is not reading the lane refuses at least three words, because
the write side sees the commit pointer through a two-flop synchronizer.

Markers need not come at a fixed spacing, but they must be at least 64 words
apart (Interface, Lanes). A lane that restarts one marker period ahead of the
others looks like skew unless that period exceeds the 24 words of skew and the
28 words of the give-up threshold together. The block checks only that, in
lock, all eight lanes show their markers at the same position.

Lane reset alone
~~~~~~~~~~~~~~~~

``rx_rst_n[l]`` clears that lane's write side except its write pointer, which
freezes. The read side sees the lane's reset status through a synchronizer,
stops reading that lane, and the aligner drops lock on every lane. While the
status is seen, the read side loads both read pointers from the synchronized
write pointer, so the buffer is empty when the lane restarts. Words on the
first four edges of ``rx_clk[l]`` after ``rx_rst_n[l]`` rises are not
written. The block then
realigns at the next markers. The write pointer is cleared only when the lane
and the core are both in reset, which happens at power-up.

Dispatcher
----------

The dispatcher runs one cell at a time, and the aligner gives it at most one
cell every two cycles. In cycle 3 it issues the queue-table read for the
cell's queue id. In cycle 4 it stamps the header with the table's number and
the epoch, writes the next number back, and chooses a slice.

Slice choice
~~~~~~~~~~~~

A slice is eligible when it can take a half this cycle, holds fewer than 128
cells, and holds fewer than 16 cells more than the least-occupied of all four
slices. The dispatcher sends the cell to the least-occupied eligible slice,
and ties go to the lowest slice number. Occupancy counts cells in staging and
in the slice memory. The occupancy of the chosen slice rises by one in the
same cycle. A slice reports each cell that it has finished reading from its
memory, and the dispatcher sees that one cycle late, so the count can only
overstate.

Because staging always has room, the least-occupied slice is always eligible
unless every slice is full, so the 16-cell rule never changes a choice while
all channels drain. It does not bound the spread when a channel stalls: the
stalled slice keeps its cells while the others drain, and the spread can then
reach 128. Cells keep flowing to the other slices, which is the purpose of the
choice. With every channel stalled, ``fillS`` shows each cell added to the
least-filled slice, the lowest number among equals. The dispatcher model proves that each cell goes to a slice at the
least count and that its true occupancy is at most the least plus two.

When no slice is eligible, the dispatcher holds the cell, keeps its stamped
number, and tries again each cycle. A cell that reaches cycle 3 while the
dispatcher holds an earlier cell is dropped and counted in ``CELLS_DROPPED``,
and its queue-table entry is not written, so no number is lost. The test is
made at cycle 3 and not at cycle 4 because a held cell placed in the new
cell's cycle 3 drives its halves in cycles 4 and 5, and the new cell's first
half would meet its second half on the slices' shared input in cycle 5. The
dispatcher therefore never places cells in two consecutive cycles. The aligner
never waits on the dispatcher, so the lane buffers never back up behind full
slices.

Clearing pass
~~~~~~~~~~~~~

The queue table is not reset. In the 256 cycles after a core reset is
released, the dispatcher writes 0 to all 256 entries, one entry a cycle, and
takes no cell until the pass is over. A cell that arrives during the pass is
dropped and counted. ``STATUS.TABLE_CLEARING`` is high during the reset and
the pass.

The queue table is single-port. A cell reads in cycle 3 and writes in cycle 4,
and the next cell reads no earlier than its cycle 3, two cycles later, so it
always sees the write. Two cells of one queue back to back are therefore
numbered *n* and *n* + 1.

Slices
------

Each slice holds up to 128 cells as 256 half-cells in a single-port 256x256
memory used as a ring.

- Staging: a FIFO of ``STAGE_ENTRIES`` half-cells (1 to 4). The dispatcher
  writes a half into it in cycles 5 and 6. A slice can take a cell when the
  staging FIFO has room for the first half now and the second half in the next
  cycle.
- Memory writes: every cycle in which staging holds a half, the oldest half is
  written to the memory at the ring's write address. Writes have priority over
  drain reads.
- Drain: in a cycle with no write, when the memory holds a half that has not
  been read and the port register, the two beats behind it and the read in
  flight together hold at most two beats, the slice reads the oldest half. The
  read data enters the output queue at the second edge after the read is
  issued.
- Output queue: three beats, the port register and two behind it. The port
  register loads a new beat when it is empty or when ``chS_ready`` is high.
  ``chS_ready`` drives the load enable of the port's data, tag and valid
  registers directly, so a beat is held exactly while valid is high and ready
  is low.

A cell drains as two beats: the first half with ``chS_tag`` low, then the
second half with ``chS_tag`` high. With ``chS_ready`` high and no writes, a
slice drains one beat a cycle.

Occupancy in cells is shown on ``fillS[7:0]``, one cycle after the
dispatcher's count.

Control port
------------

The control port is an AHB-Lite slave on ``hclk``. Every register lives in the
core domain. An accepted access is passed to the core by a request toggle,
with its address, direction and write data held stable in ``hclk`` registers,
and the core answers with an acknowledge toggle and held read data and
response. Each toggle crosses through a two-flop synchronizer.

- A request toggle differs from the acknowledge while an access is open. The
  ``hclk`` side starts no core access until the synchronized acknowledge
  equals its request toggle.
- ``hresetn`` alone clears the AHB interface but keeps the request toggle and
  the address, direction and data of an open access, so the core finishes it
  once and the next access waits for its acknowledge. The response of that
  open access is lost with the interrupted transfer.
- The request and acknowledge toggles are cleared only while the ``hclk`` side
  and the core are both in reset (power-up).
- While the core is in reset, the acknowledge toggle is loaded from the
  synchronized request toggle every cycle, so no open access is performed
  after the core reset, and none is repeated.
- The ``hclk`` side sees the core's reset status through a synchronizer. An
  access that starts while the core is in reset completes with an ERROR
  response. So does an access that is open when the core enters reset, if the
  core has not yet performed it, because the acknowledge that the reset loads
  also sets the held response to ERROR. An access that the core performed
  before its reset keeps its OKAY response and read data.

The ``hclk`` side decides the clear on its view of the core reset, which lags
the core by about two ``hclk`` cycles, and ``hresetn`` can be one cycle long.
From release 2.2 the control port therefore makes the clear known to the core:

- The ``hclk`` side clears the request toggle only at an edge at which it is
  in reset and sees the core in reset, and at which it did so at the edge
  before.
- A flag (``request_clearing``) rises at the first edge at which the ``hclk``
  side is in reset and sees the core in reset, and falls at the second edge
  after the last clear. It crosses to the core through a two-flop
  synchronizer, and the ``hclk`` side launches no access while it is high.
- The core follows the request toggle, as in reset, while it is in reset or
  sees the flag.

Every clear then reaches the core while it still follows, so a write that the
core performed before a core reset is never performed again, whatever the
phase of ``hresetn`` against ``core_rst_n``. In releases 1.0 to 2.1 the core
follows the toggle only while it is in reset.

From release 2.2 a transfer is taken only at an edge at which the ``hclk``
side's reset status is high, not only its synchronous reset, which follows
the status two edges later. No transfer is then taken while ``hresetn`` acts,
however short the pulse. As with any asynchronous assertion, a transfer at
the edge at which ``hresetn`` falls may be taken or not.

From release 1.1, the control port also holds the interrupt registers
``IRQ_STATUS`` and ``IRQ_ENABLE``, whose fields are given in the Interface
page. Address bit 6 selects them. It is carried with the register index
through the request crossing (``access_page``, ``request_page`` and
``core_page``), so the crossing keeps its scheme.

Both registers live in the core domain (``irq_status[10:0]`` and
``irq_enable[10:0]``, from bit 10 down ``LANE_OVERFLOW[7:0]``, ``CORE_RESET``,
``LOCK_LOST`` and ``CELL_DROPPED``). The status bits take the registered event
pulses that drive ``CELLS_DROPPED``, ``LOCK_LOSSES`` and the overflow halves
of ``LANE_l``. In release 1.1 a cleared ``RX_ENABLE`` in lock is a loss of
lock like any other and sets ``LOCK_LOST``. A bit is set in the cycle in which
its counter counts, even when a write to the counter wins over the count. In
every core cycle a status bit is cleared if the performed write carries a 1
for it, and then set if its event is present, so an event in the cycle of a
clearing write keeps the bit set. A write to ``IRQ_ENABLE`` loads the enables
and leaves the status alone.

From release 1.2, the loss-of-lock event register (``lock_loss_event``) takes
the aligner's ``lock_loss`` AND the ``RX_ENABLE`` register
(``control_rx_enable``) instead of ``lock_loss`` alone. ``LOCK_LOSSES`` and
``LOCK_LOST`` both read that one register, so a loss caused by clearing
``RX_ENABLE`` reaches neither (see Alignment). A ``CONTROL`` write takes
effect in the core one edge after the core performs it. A link cause in or
before the core cycle in which the core performs the write that clears
``RX_ENABLE`` therefore counts, and one in a later cycle does not.

One core flip-flop (``irq_pending``) registers the OR of the enabled status
bits. It crosses into ``hclk`` through the two-flop synchronizer
``u_regs.u_irq_sync``, whose second stage drives ``irq``. The ``hclk`` side's
synchronous reset clears only that second stage, so the first stage samples
nothing but the core flip-flop.

Resets
------

Every domain has its own active-low reset pin. A reset is asserted
asynchronously into a two-flop reset synchronizer and released through it.
Its output, the domain's reset status, is what other domains synchronize. The
status then passes two ordinary flip-flops, and only that fully synchronous
reset drives the domain's synchronous resets and holds, so no register sees a
reset edge between clock edges. In shift mode both stages are bypassed and the
reset pin acts directly, so the tester keeps the reset pins high while it
shifts. ASAP7 has no scan flip-flop with an asynchronous reset, so every
register other than the synchronizer's first two uses a synchronous reset or
none.

================ ============================================================
Reset            What it clears alone
================ ============================================================
``rx_rst_n[l]``  that lane's write side, except the write pointer, which
                 freezes; the core drops lock and reloads the lane's read
                 pointers
``core_rst_n``   all core logic, the slices' contents, the aligner's lock and
                 the queue table (by the clearing pass); the epoch advances;
                 each write side stops writing while it sees the status;
                 ``chS_valid`` is low from the third rising edge of
                 ``core_clk`` after ``core_rst_n`` falls; from release 1.1
                 it sets ``CORE_RESET`` and its enable and clears the other
                 status and enable bits, and ``irq_pending`` is set
``hresetn``      the AHB interface only; registers and traffic carry on;
                 from release 1.1 also the second stage of the interrupt
                 synchronizer, so ``irq`` is low while ``IRQ_STATUS`` and
                 ``IRQ_ENABLE`` keep their values
================ ============================================================

Power-up requires every reset pin low together, with every clock running, for
at least 16 cycles of the slowest functional clock, a lane clock (41 ns). A
core or lane reset alone must also last that long, because the toggle rules
of the control port need the core reset to be seen in ``hclk`` while it
lasts, and the pointer rules need a lane reset to be seen in the core.
``hresetn`` alone may be as short as one ``hclk`` cycle.

No port accepts a transfer while the logic behind it is in reset. No lane
word that arrives during a lane or core reset is delivered, ``chS_valid``
falls as the table gives, and the AHB interface keeps ``hreadyout`` high and
``hresp`` OKAY and takes no access. After ``hresetn`` rises, the control port
takes a transfer from the fifth rising edge of ``hclk``.

After a core reset the lanes restart writing at different edges. With
markers 64 words apart, the block locks at the first marker that all eight
lanes write after the reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Count
     - Scheme
     - Bound
   * - Gray write pointer, ``rx_clk_l`` to core
     - 8 x 7
     - synchronizer
     - 700 ps
   * - Gray commit pointer, core to ``rx_clk_l``
     - 8 x 7
     - synchronizer
     - 700 ps
   * - Overflow toggle, ``rx_clk_l`` to core
     - 8
     - synchronizer
     - 700 ps
   * - Flag array read, ``rx_clk_l`` flops to core
     - 8 x 64
     - qualified by the write pointer
     - 700 ps
   * - Elastic buffer data, inside the macro
     - 8
     - qualified
     - macro
   * - Lane reset status to core, core status to lanes and to ``hclk``
     - 17
     - synchronizer
     - 700 ps
   * - AHB request and acknowledge toggles
     - 2
     - synchronizer
     - 700 ps
   * - AHB request toggle's clearing flag, ``hclk`` to core (from release 2.2)
     - 1
     - synchronizer
     - 700 ps
   * - AHB register index, direction, write data, read data and response
     - 70, and 71 from release 1.1 with the register page bit
     - qualified by the toggles
     - 700 ps
   * - Interrupt, ``irq_pending`` to ``hclk`` (from release 1.1)
     - 1
     - synchronizer
     - 700 ps
   * - Reset pins
     - 10
     - reset
     - 700 ps

On each Gray bus and each flag array's read path the bit-to-bit arrival spread
must be 250 ps or less, and the delay from the launching flip-flop to the first
synchronizer flip-flop 700 ps or less. Each synchronizer's first stage must
keep at least half a core period (470 ps) of slack, so the two stages are
placed together. This holds for the interrupt synchronizer as well, although
its stages run on ``hclk``. In each reset synchronizer ``reset_stage1`` is the
first stage for a release, and ``reset_stage3`` for an assertion, which
reaches it at any time through the asynchronous clear of ``reset_stage2``.

A Gray pointer never jumps while the other side tracks it. The commit pointer
moves by one word at a time. It is reloaded in one step only while the
write side is in reset (lane reset) or stopped by the core's reset status
(core reset), and the write side tracks it again only after the synchronized
status clears, two of its own cycles later.

Scan
----

Every flip-flop is a scan flip-flop, except the first two stages of each reset
synchronizer. Chains never cross a clock domain, so no lockup latch is needed,
and no chain ends on a synchronizer's first stage.

========= ================= ================================
Chain     Domain            Ports
========= ================= ================================
0 to 7    ``rx_clk_0`` to 7 ``scan_in[l]``, ``scan_out[l]``
8         ``hclk``          ``scan_in[8]``, ``scan_out[8]``
9 to 16   ``core_clk``      ``scan_in[16:9]``, ``scan_out[16:9]``
========= ================= ================================

ASAP7's scan flip-flop has only an inverted output, so a chain can invert
between stages. Clock gates take ``scan_en`` as their test enable.

From release 1.1, the ECO stitches each flip-flop that it adds into the
nearest chain of its own clock, so chains still never cross a domain. The
spare cells that the ECO places are on no chain.

In shift mode the tester drives every input and strobes every output a fifth
of the ``scan_clk`` period (2 ns) from the clock's edge, counted like every
port budget from the mean clock arrival at the registers. In functional mode
the scan ports are timed on their chain's clock, also at a fifth of its
period.

Sizes and margins
-----------------

The block must sustain one cell per lane word. At the fastest lane clock
(390.664 MHz) that is one cell every 2559.7 / 941.176 = 2.7197 core
cycles, or 0.368 cells a cycle. The dispatcher
takes 0.5 cells a cycle and each slice accepts 0.5 cells a cycle, so both
leave 36% of margin over line rate. With ``chS_ready`` high, each slice drains
0.5 cells a cycle when it takes no cells. A slice reads its memory only in
cycles with no write, so one that takes every cell drains about 0.25 cells a
cycle. Line rate therefore needs at least two channels taking beats. With
three channels stopped, about 30% of the cells are dropped and counted.

The elastic buffer absorbs 24 words of lane-to-lane skew. In search, a lane
that holds at its marker waits for at most 24 more words, so about 31 of its
64 words are in use once the pipeline and synchronizer delay are counted. The
give-up threshold of 28 waiting words is above the 24 of allowed skew and
below the buffer size.

The channel ports leave 941.2 - 612 - 28.2 = 301 ps inside the block for both
the ready input and the data outputs. The fill outputs leave
941.2 - 425 - 28.2 = 488 ps.

``STAGE_ENTRIES`` sets the depth of each slice's staging FIFO. With writes
always ahead of drain reads the FIFO never holds more than one half-cell, so
every value from 1 to 4 meets line rate, and the value is chosen by cell count
at trial synthesis. No value reaches the planned 52,000 placed cells, and four
entries come nearest (about 40,600 placed cells and 5,800 taps), so
``STAGE_ENTRIES`` is 4.

Release 2.0: 1.2 GHz speed grade
--------------------------------

Release 2.0 is a faster speed grade of release 1.2: ``core_clk`` at 1.2 GHz
(833.333 ps), everything else as in release 1.2. Its function is exactly
release 1.2's, and it is a drop-in for the 1.0625 GHz grade: outline (die
159.68 x 237.33 um), ports, pins, pin order and supply pins are those of the
routed release 1.2 layout. The lane, ``hclk`` and scan clocks, the port budgets
in nanoseconds and every other target of this specification stay as they are.
The 612 ps and 425 ps outside the east and north ports are wire and register
delays in the chip, so they do not scale with the period. The grade is built
anew from synthesis, with the spare groups placed by the flow.

Budgets
~~~~~~~

========================================== ================ ================
Item                                       1.0625 GHz       1.2 GHz
========================================== ================ ================
Core period                                941.176 ps       833.333 ps
Setup uncertainty (3% of the period)       28.2 ps          25.0 ps
Channel ports, inside the block            301 ps           196 ps
(period - 612 - uncertainty)
Fill outputs, inside the block             488 ps           383 ps
(period - 425 - uncertainty)
Register to register                       913 ps           808 ps
Synchronizer first-stage slack             470 ps           417 ps
(half the period)
Macro power at full access rate            5, 1.5, 1 mW     5.65, 1.69,
(256x256, 64x64, queue table)                               1.13 mW
Gray bus delay and spread                  700, 250 ps      unchanged
Clock insertion and skew                   350, 80 ps       unchanged
Core tree insertion, planned               --               324 ps or less
SLVT share (limit 28%), planned            --               20% or less
========================================== ================ ================

The macro power is scaled by 1.2 / 1.0625 from the 1.0625 GHz figures.

Throughput
~~~~~~~~~~

At the fastest lane clock one lane word lasts 2559.7 ps, so the block must
take one cell every 2559.7 / 833.333 = 3.0717 core cycles, or 0.326 cells a
cycle. The dispatcher and each slice take 0.5 cells a cycle, which leaves 53%
of margin over line rate. The bench prints the figure to two decimals, the
precision of this requirement, with the unrounded value beside it; the
grade's goal is at most 3.07, which the printed 3.07 meets and the unrounded
3.0717 exceeds by 0.0017.

The grade's bench runs every run at 833.333 ps, so that the crossings,
resets and interrupt bounds meet the grade's clock ratios (3.07 core cycles a
lane word, 2.4 an ``hclk`` cycle), and the power check sees the workload at
the signed-off period. It is the locked release 1.2 bench with one patch of
the grade (``grade_1200/3_bench.patch``), which changes only what depends on
the ratio of the clocks:

- The workload's throughput expectation, fixed at 2.7197 cycles in release
  1.2, is the fastest lane period of the run over its core period, rounded to
  four places: 2.7197 at 941.176 ps and 3.0717 at 833.333 ps. The tolerance
  of 0.004 cycles stays.
- The step of ``test=lane_reset`` that moves a lane reset across the write
  clearing ``RX_ENABLE`` waits for an ``hclk`` edge at which the next core
  edge comes 0.45 to 0.6 ns after the address phase, so that each step moves
  the loss by one core cycle. The window is now 0.478 to 0.6375 core periods,
  the same 0.45 to 0.6 ns at 941.176 ps. At 833.333 ps ``hclk`` meets
  ``core_clk`` at only five phases 0.17 ns apart, and the window fixed in
  nanoseconds held one of them, on its lower bound.
- The comment of the read left open at a core reset gives its timing in
  nanoseconds (3.0 to 3.9 ns after the request), which is more than three core
  cycles at either period; the bound it explains is unchanged.

No run is removed or shortened and no bound is loosened. Every other bound of
the bench is in the cycles of the clock it concerns, or in nanoseconds of
``hclk`` and the lane clocks, which the grade does not change. Since the
bench starts its clocks at fixed times, ``hclk`` meets ``core_clk`` at only
five phases at 833.333 ps (eight at 941.176 ps), so every control-port and
interrupt crossing of the grade's bench runs at those five; the patch adds no
random start, since it changes only what depends on the ratio of the clocks. A make step in
CI (``make grade-bench-check``) fails unless the bench and data in the grade's
build copy, and the list of runs in its design description, are exactly the
locked files with this patch and the runs of release 1.2.

Channel port at 196 ps
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the channel port of release 1.2. The slice forms every next
state of its port from registers, so ``chS_ready`` only selects between hold
and load, at 263 pins: the 256 data registers, the tag and valid, the
queue's indices and count, and the transfer register (``cell_out``). The
ready path inside the block must be shorter than 196.3 ps, and with a
minimum input delay of 0 ps from the mean clock arrival it must also be
longer than the lateness of each port register's clock, so every port
register has a window of its own between the two bounds. The sign-off
counts the budgets from the clock pin of one register near the mean
arrival, without removing the pessimism that the two clock paths share, so
the 5% derates take about 30 ps of each window at SS and 20 ps at FF.

The layout holds each window. Each channel's port registers stand in a strip
beside its own pin band, about 10 um wide and 40 to 50 um tall, with the
ready buffering between them and the pin, and their clock comes from the
leaves of the core tree beside them. The clock ports' SLVT buffers shorten
every clock path, and with it the derates' share of each window. After
routing, the grade's ECO lengthens each short ready path that misses its
hold target, first by slowing the gate at the register by one threshold
flavour and then by delay cells at the pin where the short path leaves the
long one, while setup keeps its floor.

A clock-gated port was considered: the data registers behind gates enabled by
``chS_ready`` OR NOT ``chS_valid``, so that live ready reaches about a dozen
pins. At the first clock-tree stage it did worse than the release 1.2 port
(a gate enable at -6.5 ps, since the gates' clock leads the mean arrival by
about 95 ps and their setup is about 42 ps), and the routed release 1.2 port
meets 196.3 ps, so the change was not made.

RTL freeze
~~~~~~~~~~

Releases 2.0 and 2.1 use release 1.2's RTL, unchanged, because its routed
and extracted ready paths meet 196.3 ps at sign-off with the layout alone.
Their patches change constraints, the bench's throughput expectation, the
project's own checks and the flow.

Release 2.2 changes the grade's RTL in three places, each given in its
section: the clear of the request toggle and the transfer acceptance after
``hresetn`` (Control port), and the epoch rule (Sequence numbers and epoch).
It adds one synchronizer crossing, the clearing flag, and keeps release
2.1's ports, pins, pin order, outline, limits and flow, with the reset
synchronizers' third stage held as a first stage (Crossings).

Implementation rules
~~~~~~~~~~~~~~~~~~~~

- Vt: LVT, with SLVT only on paths that need it, planned at 20% or less of
  the instances against the limit of 28%, because leakage adds to the drop and
  the power.
- Core tree: no longer than release 1.2's (324.1 ps at sign-off), since OCV
  grows with the uncommon part of the clock path.
- Hold: the repair margin is set from the gap between the flow's extraction
  and sign-off's, measured on the grade's own first routed layout, so that
  sign-off keeps at least 5 ps of hold. The sign-off read hold up to 3.3 ps
  below the flow there, so the margin is 9 ps. The thinnest margin of
  release 1.1, shift-mode hold at FF from the AHB request page (+1.8 ps), is
  planned for by that margin rather than repaired at the end. On the ready
  ports the window sets the margin instead (Channel port at 196 ps).
- Synchronizer first stages: the flow holds every path from a first stage
  into ``core_clk`` within half the core period, a repair target that the
  signed-off constraints do not carry.
- Macro clocks: each memory's clock buffer is fed one tree level above the
  leaf beside it, so that the clock's lead meets the memories' 50 ps hold
  time.
- Flight registers: at most two on a cell's path, never inside the queue
  table's read and write-back loop, each with a test that measures the
  latency (Pipeline).
- Spare cells: the release 1.1 groups (Physical plan, Spare cells), placed
  by the flow after global placement on the same staggered grid, with more
  groups until every logic cell is within 15 um of one.
