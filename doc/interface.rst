Interface
=========

This page gives what you see at the ports and registers of ``pbuf``. Cycle
numbers count edges of the port's own clock. The behaviour inside is in
the specification.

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
word between a marker and the next cell.

Channel ports
-------------

A beat is transferred on a rising edge of ``core_clk`` where ``chS_valid`` and
``chS_ready`` are both high. While ``chS_valid`` is high and ``chS_ready`` is
low, ``chS_data``, ``chS_tag`` and ``chS_valid`` hold. From the end of a core
reset until the first beat, ``chS_tag`` is 0 and ``chS_data`` is undefined. A cell is two beats in
a row on one channel, ``chS_tag`` low and then high, and the two beats of a
cell are never split by a beat of another cell. ``chS_valid`` can fall between
the two beats of a cell.

The four channels are independent. Cells of one queue can be spread over all
four, and within one channel they leave in the order in which they were
dispatched. The read side restores the order of a queue from the epoch and
sequence number in the header.

``fillS`` gives the slice's occupancy in cells. It counts cells in staging and
memory, not beats in the output queue, and lags the dispatcher's count by one
cycle.

Control port
------------

The control port is an AHB-Lite slave. A transfer starts in a cycle with
``hsel``, ``hready`` and ``htrans[1]`` high. Only 32-bit transfers
(``hsize`` = 2) at word-aligned addresses are supported; any other size or
alignment, and any unmapped address, gets an ERROR response with no effect.
``hburst`` and ``hprot`` are ignored, and bursts are taken beat by beat. An
IDLE or BUSY transfer gets a zero-wait OKAY response.

``hrdata`` changes only in the last cycle of a transfer that completes OKAY, and
``hresetn`` clears it to 0.

Every register lives in the core domain, so a transfer takes several
``hclk`` cycles, with ``hreadyout`` low until its response. An ERROR response
takes the usual two cycles, the first with ``hreadyout`` low. A transfer that
starts while the core is in reset gets one wait cycle and then ERROR. A
transfer that is open when the core enters reset gets ERROR, unless the core
had already performed it, in which case it completes normally. Address bits
31:8 are ignored.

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
     - bit 0 ``RX_ENABLE``: 1 aligns lanes and takes cells; other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     - (live)
     - bit 0 ``LOCKED``; bits 15:8 ``LANE_HELD`` (lane holds at a marker); bits 23:16 ``LANE_RESET`` (lane reset status as seen by the core); bit 24 ``TABLE_CLEARING``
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
     - losses of lock from the locked state
   * - 0x20+4l
     - ``LANE_l``
     - RW
     - 0
     - bits 15:0 markers read by lane *l*; bits 31:16 overflow toggles seen from lane *l*

Writes to RO registers are ignored and answered OKAY. The counters are reset by
the core reset, count up and wrap.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write and a counter event in the same
     - The write wins: the counter takes the written value and that
   * - core cycle on one counter
     - cycle's event is not counted. Events in later cycles count from the written value.
   * - Several channels finish a cell in one cycle
     - ``CELLS_OUT`` rises by the number of cells, up to four.
   * - Drain read and staging write on one slice
     - The write goes first; the read waits for a cycle with no
   * - memory in one cycle
     - write.
   * - Two cells of one queue back to back
     - Numbered *n* and then the next number; the second cell's table read always sees the first cell's write.
   * - A cell arrives while the dispatcher holds
     - The new cell is dropped and counted; the held cell keeps
   * - an unplaced cell
     - its number; the dropped cell uses no number.
   * - A cell arrives during the clearing pass
     - Dropped and counted in ``CELLS_DROPPED``; it uses no number.
   * - Slices with equal occupancy
     - The lowest eligible slice number is chosen.
   * - AHB access while an earlier access is still
     - The new access waits, with ``hreadyout`` low, until the
   * - open in the core (after ``hresetn``)
     - core acknowledges the earlier one.
   * - AHB access while the core is in reset
     - ERROR response.
   * - Core reset while an AHB access is open
     - ERROR response; the access is not performed after the reset.
   * - ``hresetn`` while an access is open
     - The core performs the open access once; its response is lost.
