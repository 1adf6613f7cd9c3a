Run 001: trial synthesis and the staging depth
==============================================

The whole RTL was synthesized at the slow corner with each value of
``STAGE_ENTRIES`` from 1 to 4 (``make synth-sweep``). The placed count was
estimated by a quick pass on the planned outline: taps, global placement,
repair, the stock clock tree, hold repair and a few passes of setup repair.

============= ============ ========= ============ =============
Entries       Synthesized  Registers Cell area    Placed (est.)
============= ============ ========= ============ =============
1             29,317       9,245     4,497 um2    39,752
2             30,392       10,273    4,902 um2    41,495
3             32,541       11,305    5,271 um2    43,629
4             34,445       12,329    5,697 um2    45,734
============= ============ ========= ============ =============

Each step costs 1,000 to 2,100 synthesized cells and about 400 um2, less than
the plan's 3,000 cells and 640 um2. No value reaches the planned 52,000 placed
cells, and four entries come nearest, so ``STAGE_ENTRIES`` is 4. The cell area
at four entries is still below the plan's estimate of 8,100 um2, so the
concern that four entries do not fit the slice region was checked again at
placement (runs 005 and 006).

The figures rest on the typical-only Liberty of the memories and are
estimates. The RTL changed slightly after this run (runs 003 and 004); the
netlist of run 006 has 35,229 synthesized cells and 5,791 um2.
