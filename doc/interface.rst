Interface
=========

This page gives what you see at the ports and registers of ``pbuf``. Cycle
numbers count edges of the port's own clock. The behaviour inside is in
the specification. The page covers releases 1.0, 1.1 and 1.2. Release 1.1
adds the interrupt output ``irq`` and two registers, and each addition is
marked where it first appears. Release 1.2 changes which losses of lock are
counted, and each statement of the count is marked where 1.2 differs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 8
     - (clock)
     - recovered lane clocks, bit *l* is lane *l*
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - lane resets, active low
   * - ``rx0_data`` .. ``rx7_data``
     - in
     - 64 each
     - rx_clk
     - lane word, bit 0 first on the line
   * - ``rx0_ctrl`` .. ``rx7_ctrl``
     - in
     - 1 each
     - rx_clk
     - control flag of the lane word
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ch0_data`` .. ``ch3_data``
     - out
     - 256 each
     - core
     - beat data
   * - ``ch0_valid`` .. ``ch3_valid``
     - out
     - 1 each
     - core
     - a beat is shown
   * - ``ch0_tag`` .. ``ch3_tag``
     - out
     - 1 each
     - core
     - 0: first half of a cell, 1: second half
   * - ``ch0_ready`` .. ``ch3_ready``
     - in
     - 1 each
     - core
     - the controller takes the beat
   * - ``fill0`` .. ``fill3``
     - out
     - 8 each
     - core
     - cells held by the slice, 0 to 128
   * - ``hclk``
     - in
     - 1
     - (clock)
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``
     - in
     - 1
     - hclk
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 32
     - hclk
     - address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size
   * - ``hburst``
     - in
     - 3
     - hclk
     - burst type, ignored
   * - ``hprot``
     - in
     - 4
     - hclk
     - protection, ignored
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - previous transfer complete
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - transfer done
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high (from release 1.1)
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``
     - in
     - 17
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 17
     - scan
     - chain outputs

Every output is driven straight from a register.

Lanes
-----

Each rising edge of ``rx_clk[l]`` carries one word. The word kinds, the marker
values and the scrambler are in the specification. A lane needs a marker on all
eight lanes at one position to lock. The block accepts up to 24 words of
skew between the lanes, and a transmitter must put at least one idle or data
word between a marker and the next cell. Markers must be at least 64 words
apart.

Channel ports
-------------

A beat is transferred on a rising edge of ``core_clk`` where ``chS_valid`` and
``chS_ready`` are both high. While ``chS_valid`` is high and ``chS_ready`` is
low, ``chS_data``, ``chS_tag`` and ``chS_valid`` hold. From the end of a core
reset until the first beat, ``chS_tag`` is 0 and ``chS_data`` is undefined. A cell is two beats in
a row on one channel, ``chS_tag`` low and then high, and the two beats of a
cell are never split by a beat of another cell. ``chS_valid`` can fall between
the two beats of a cell. A core reset between the two beats ends the cell
after its first beat, and the next beat is then the first half of a new cell.

The four channels are independent. Cells of one queue can be spread over all
four, and within one channel they leave in the order in which they were
dispatched. The read side restores the order of a queue from the epoch and
sequence number in the header, whose layout the specification gives (Cells).
From release 2.2 every core reset, power-up included, advances the epoch by
one, modulo 256, and the epoch is never cleared, so its value after power-up
is arbitrary. A read side that lives through a core reset therefore always
sees a new epoch after it, and restarts each queue at its cell 0.

``fillS`` gives the slice's occupancy in cells. It counts cells in staging and
memory, not beats in the output queue, and lags the dispatcher's count by one
cycle.

Control port
------------

The control port is an AHB-Lite slave. A transfer starts in a cycle with
``hsel``, ``hready`` and ``htrans[1]`` high. Only 32-bit transfers
(``hsize`` = 2) at word-aligned addresses are supported. Any other size or
alignment, and any unmapped address, gets an ERROR response at once, with no
effect.
Offsets 0x00 to 0x3C are mapped, and from release 1.1 so are 0x40 and 0x44.
Every other offset up to 0xFC is unmapped. Address bits 31:8 are ignored
(0xFFFF_FF40 is ``IRQ_STATUS``, for example). ``hburst`` and ``hprot`` are
ignored, and bursts are taken beat by beat. An IDLE or BUSY transfer gets a
zero-wait OKAY response.

``hrdata`` changes only in the last cycle of a transfer that completes OKAY, and
``hresetn`` clears it to 0.

Every register lives in the core domain, so a transfer takes several
``hclk`` cycles, with ``hreadyout`` low until its response. An ERROR response
takes the usual two cycles, the first with ``hreadyout`` low. A transfer that
starts while the core is in reset gets one wait cycle with OKAY and then the
two-cycle ERROR response.

From release 2.2, a transfer whose address phase is sampled while
``hresetn`` acts, from the first rising edge of ``hclk`` after it falls to the
fourth after it rises, gets a zero-wait OKAY and has no effect, however short
the pulse. The control port takes transfers again from the fifth rising edge
after ``hresetn`` rises.

A transfer that is open when the core enters reset ends in one of two ways.
If the core had not yet performed it, the transfer gets ERROR and is never
performed, neither before nor after the reset. This is always the case when
``core_rst_n`` falls before the rising edge of ``hclk`` that ends the first
cycle of the transfer's data phase. If the core had already performed it, the
transfer completes OKAY. A read then returns the value from before the reset,
and the reset clears what a write set. If ``core_rst_n`` falls later than that edge,
either outcome can occur, and the response tells you which one did.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5042_5546
     - block identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``RX_ENABLE``: 1 aligns lanes and takes cells, 0 takes the block out of lock (see Loss of lock); other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     - (live)
     - bit 0 ``LOCKED``; bits 15:8 ``LANE_HELD`` (lane holds at a marker in search, 0 in lock); bits 23:16 ``LANE_RESET`` (lane reset status as seen by the core); bit 24 ``TABLE_CLEARING``; other bits read 0
   * - 0x0C
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x10
     - ``CELLS_IN``
     - RW
     - 0
     - cells formed by the aligner
   * - 0x14
     - ``CELLS_DROPPED``
     - RW
     - 0
     - cells dropped by the dispatcher
   * - 0x18
     - ``CELLS_OUT``
     - RW
     - 0
     - cells whose second beat left a channel port
   * - 0x1C
     - ``LOCK_LOSSES``
     - RW
     - 0
     - losses of lock from the locked state, from release 1.2 only those with ``RX_ENABLE`` at 1 (see Loss of lock)
   * - 0x20+4l
     - ``LANE_l``
     - RW
     - 0
     - bits 15:0 markers read by lane *l*; bits 31:16 overflow toggles seen from lane *l*
   * - 0x40
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0004
     - bit 0 ``CELL_DROPPED``; bit 1 ``LOCK_LOST``; bit 2 ``CORE_RESET``; bits 15:8 ``LANE_OVERFLOW``, one bit per lane; other bits read 0 (from release 1.1)
   * - 0x44
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0004
     - one enable for each status bit, in the same positions; other bits read 0 and ignore writes (from release 1.1)

Writes to RO registers are ignored and answered OKAY. The counters are reset by
the core reset, count up and wrap.

Loss of lock
~~~~~~~~~~~~

The block leaves lock on an alignment error, a lane overflow or a lane reset,
which are the link causes, and when you clear ``CONTROL.RX_ENABLE``.
``STATUS.LOCKED`` then falls and no cell is taken. In releases 1.0 and 1.1
every loss of lock from the locked state counts one in ``LOCK_LOSSES``, and in
release 1.1 it also sets ``IRQ_STATUS.LOCK_LOST``.

From release 1.2, a loss of lock counts in ``LOCK_LOSSES`` and sets
``LOCK_LOST`` only if ``RX_ENABLE`` is 1 in the core cycle in which lock is
lost. Clearing ``RX_ENABLE`` while the block is locked still takes it out of
lock, but counts nothing and raises no interrupt. Software clears
``RX_ENABLE`` on purpose, to retrain the link for example, and a count of its
own disables would say nothing about the health of the link. A loss from a
link cause while ``RX_ENABLE`` is 1 counts and sets ``LOCK_LOST`` as in
release 1.1. A ``CONTROL`` write takes effect in the core one edge after the
core performs it, and the outcome when a link cause meets the write that
clears ``RX_ENABLE`` is given under Where requests meet.

Interrupt
~~~~~~~~~

From release 1.1, ``irq`` is high while any bit of ``IRQ_STATUS`` is set
together with its bit in ``IRQ_ENABLE``. It is a level, and it stays high
until you clear or mask the last enabled bit that is set.

A status bit is set by the same core event that its counter counts, in the
core cycle in which the counter counts it:

- ``CELL_DROPPED`` by a cell counted in ``CELLS_DROPPED``,
- ``LOCK_LOST`` by a loss of lock counted in ``LOCK_LOSSES``, which in release
  1.1 includes clearing ``CONTROL.RX_ENABLE`` while the block is locked and
  from release 1.2 does not (see Loss of lock),
- ``LANE_OVERFLOW`` bit 8 + *l* by an overflow toggle of lane *l*, counted in
  bits 31:16 of ``LANE_l``.

The bit is set whether or not its enable is set. Writing 1 to a status bit
clears it, and writing 0 leaves it as it is. A write to a counter does not
clear a status bit, and a write to ``IRQ_ENABLE`` does not change
``IRQ_STATUS``.

The core reset, power-up included, sets ``CORE_RESET`` and its enable and
clears every other status and enable bit. ``irq`` therefore rises after every
core reset and stays high until you clear ``CORE_RESET`` or its enable, which
you should do when you bring the block up. ``hresetn`` alone holds ``irq`` low
while it lasts but leaves ``IRQ_STATUS`` and ``IRQ_ENABLE`` as they are, and
``irq`` follows them again after ``hresetn`` is released.

Each bound below allows one cycle for a synchronizer that resolves late, so
simulation shows smaller figures.

.. list-table::
   :header-rows: 1

   * - From
     - Until
     - Bound
   * - The rising edge of ``core_clk`` at which a status bit is set while its
       enable is set, or at which the enable of a set bit is set
     - ``irq`` is high
     - 1 core cycle + 3 ``hclk`` cycles
   * - The rising edge of ``hclk`` at which a write that sets the enable of a
       set bit completes (``hreadyout`` high, OKAY)
     - ``irq`` is high
     - 1 ``hclk`` cycle
   * - The rising edge of ``hclk`` at which the write that clears or masks the
       last enabled set bit completes (``hreadyout`` high, OKAY)
     - ``irq`` is low
     - 1 ``hclk`` cycle
   * - ``core_rst_n`` falls, with ``hclk`` running and ``hresetn`` high
     - ``irq`` is high
     - 4 core cycles + 3 ``hclk`` cycles
   * - ``hresetn`` falls
     - ``irq`` is low
     - 4 ``hclk`` cycles
   * - ``hresetn`` rises
     - ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again
     - 6 ``hclk`` cycles

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write and a counter event in the same core cycle on one counter
     - The write wins. The counter takes the written value and that cycle's
       event is not counted. Events in later cycles count from the written
       value.
   * - Several channels finish a cell in one cycle
     - ``CELLS_OUT`` rises by the number of cells, up to four.
   * - Drain read and staging write on one slice memory in one cycle
     - The write goes first, and the read waits for a cycle with no write.
   * - Two cells of one queue back to back
     - Numbered *n* and then the next number; the second cell's table read always sees the first cell's write.
   * - A cell arrives while the dispatcher holds an unplaced cell
     - The new cell is dropped and counted. The held cell keeps its number,
       and the dropped cell uses no number.
   * - A cell arrives during the clearing pass
     - Dropped and counted in ``CELLS_DROPPED``; it uses no number.
   * - Slices with equal occupancy
     - The lowest eligible slice number is chosen.
   * - AHB access while an earlier access is still open in the core (after
       ``hresetn``)
     - The new access waits, with ``hreadyout`` low, until the core
       acknowledges the earlier one.
   * - AHB access while the core is in reset
     - ERROR response.
   * - Core reset while an AHB access is open
     - ERROR if the core had not yet performed the access, which is then never
       performed. OKAY if it had, as described under Control port.
   * - ``hresetn`` while an access is open
     - The core performs the open access once, and its response is lost.
   * - ``hresetn``, however short, at any phase against the end of a core
       reset (from release 2.2)
     - No access that the core performed before the core reset is performed
       again.
   * - Clearing write to ``IRQ_STATUS`` and a new event on the same bit in one
       core cycle (from release 1.1)
     - The bit stays set.
   * - AHB write to a counter and that counter's event in one core cycle, as
       seen in ``IRQ_STATUS`` (from release 1.1)
     - The status bit is set, although the counter takes the written value.
   * - ``CONTROL.RX_ENABLE`` cleared while the block is locked
     - In releases 1.0 and 1.1 ``LOCK_LOSSES`` counts one, and in release 1.1
       ``LOCK_LOST`` is set. From release 1.2 the block leaves lock, but
       ``LOCK_LOSSES`` does not count and ``LOCK_LOST`` is not set.
   * - A link cause of loss of lock (alignment error, lane overflow or lane
       reset, in the core cycle in which the core sees it) near the write that
       clears ``CONTROL.RX_ENABLE``, while the block is locked (from release
       1.2)
     - A cause in or before the core cycle in which the core performs the
       write counts one in ``LOCK_LOSSES`` and sets ``LOCK_LOST``. A cause in
       any later cycle counts nothing and sets nothing, because ``RX_ENABLE``
       is 0 in the core from the next cycle on and the block leaves lock then.
   * - Core reset alone, with ``hresetn`` high and ``hclk`` running (from
       release 1.1)
     - ``CORE_RESET`` and its enable are set, every other status and enable
       bit reads 0, and ``irq`` rises.
   * - ``hresetn`` alone (from release 1.1)
     - The ``hclk`` side clears, so ``irq`` is low and ``hrdata`` is 0.
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values, and ``irq``
       follows them again after the reset.
