Integration notes
=================

The chip carries eight copies of ``pbuf``, one per ingress link, for a
1.6 Tb/s buffer over two HBM stacks. This page gives what you need to place
and connect one copy. The ports and registers are in the Interface page.

Placement and pins
------------------

The block is a rectangle about 1.5 times as tall as it is wide. Place it with
its west edge toward the link's PHY and its east edge toward the HBM PHY strip.

============ ===================================================================
Edge         Pins, in order from south to north (west, east) or west to east
============ ===================================================================
West         one band per lane, lane 0 at the south; in each band
             ``rxL_data[31:0]``, ``rx_rst_n[L]``, ``rx_clk[L]``, ``rxL_ctrl``,
             ``rxL_data[63:32]``
East         one band per channel, channel 0 at the south; in each band
             ``chS_data[127:0]``, ``chS_valid``, ``chS_ready``, ``chS_tag``,
             ``chS_data[255:128]``
North        AHB port at the west end, then the scan and test pins,
             ``core_clk`` and ``core_rst_n`` at the middle, and ``fill0`` to
             ``fill3`` at the east end
============ ===================================================================

``flow/pins.tcl`` places the pins and is the reference for their exact order.
Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so the chip
routes over the block only on layers above M9.

Clocks and resets
-----------------

Every lane clock is taken at its own pin, and the lane inputs are timed
against the clock at the pin with 1.0 ns maximum and 0.15 ns minimum input
delay, so keep the PHY's clock and data of one lane matched to the block's
edge. ``core_clk`` enters at the middle of the north edge. The channel and
fill ports are timed from the mean clock arrival at the block's registers.

Hold every reset pin low together, with every clock running, for at least 16
cycles of the slowest clock at power-up. A lone core or lane reset must last
as long. ``hresetn`` alone may be as short as one ``hclk`` cycle.

Test
----

``scan_mode`` selects ``scan_clk`` for every register and bypasses the reset
synchronizers. Hold it low in functional mode. There are 17 chains, one
clock domain each: chains 0 to 7 on the lanes, 8 on ``hclk``, and 9 to 16 on
``core_clk``. Keep the reset pins high while shifting.

Power
-----

The static IR-drop limit of 3% is the block's whole budget as the
specification states it. When the chip's own grid drop is added, the two
levels share the limit, so the chip must hold its drop to the bump and the
block's drop from the bump together within it.
