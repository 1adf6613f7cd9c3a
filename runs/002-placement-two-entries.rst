Run 002: first placement, two staging entries
=============================================

The first netlist (``STAGE_ENTRIES`` = 2, 30,392 cells, 4,902 um2) went
through floorplan, macro and pin placement, power grid, scan swap, global
placement, chain stitching and detailed placement on the designed floorplan,
with the outline derived from that cell area.

=================================== ==========================
Item                                Result
=================================== ==========================
Core                                151.69 x 227.61 um
Narrowest row region                14.47 um
Scan chains                         17, of 85 to 1,108 flops
Worst setup slack                   +47.3 ps, TNS 0
Trial global route, no clock tree   3 tracks of overflow on 3 edges
=================================== ==========================

The worst paths were the slice read-pointer update (20 logic levels), the
``chS_ready`` input into the output queue count, and the output-queue select
into ``ch_data``. Two runs of the same netlist gave identical databases, so
the flow repeats at a fixed thread count.
