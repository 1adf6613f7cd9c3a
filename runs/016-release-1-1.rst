Run 016: release 1.1 ECO beside release 1.0, from a clean checkout
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``5f24702``. It built release 1.0 from the RTL to GDS, ran its own checks,
views and whole sign-off, then ran the release 1.1 ECO on the routed 1.0
database, the 1.1 checks in the patched copy, the 1.1 views and the ECO's
whole sign-off. It took 93 minutes on 8 threads, about 12 of them for the 1.0
layout and 2 for the ECO stage. Both verdicts were SIGNOFF PASS, and the
record of both configurations went into ``runs/signoff.csv``.

::

   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   eco-frozen-check: signoff/pbuf_eco_frozen.toml lists what the ECO changed
   Own checks: 198 passed, 0 failed
   scan-flush-spare-bad: failed on the connected spare output alone, as it must
   Floorplan check passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, levels, faults, record

The 1.0 layout came out bit for bit as in run 014, and the 1.0 views matched
``views/``. The ECO's database had the same checksum as in the working tree.

The ECO
-------

The patch logic, 180 cells with 28 flip-flops, went in front of the D pins of
the 36 changed registers, so no 1.0 cell was removed, resized or moved. The
ECO placed 51 of the patch cells more than a few rows from their pins, up to
8.4 um, because the control port's region is full. Its setup repair resized
patch cells only, and its hold step put in four delay cells: at
``access_page`` (-6.0 ps), ``core_page`` (-41.0 ps, in shift mode, where the
held page bit and its copy share ``scan_clk``) and twice at ``irq`` (-24.7 ps,
then 3.4 ps below the margin). The first merge of the 1.1 GDS, in an earlier
trial, read the flow's KLayout technology from another folder and lost
979,427 wires and vias with warnings only; the sign-off's trace of the layout
found it, and the merge now reads a copy with absolute paths and stops on
those warnings.

================================= ======================= =======================
Item                              Release 1.0             Release 1.1
================================= ======================= =======================
Cells added/removed/resized/moved --                      925 / 0 / 0 / 0
Added: patch, port, delay, spare  --                      180, 1, 4, 740
Spare groups, cells, area         --                      74, 740, 92.8 um2
Nets rerouted (sign-off)          --                      419
Fillers replaced                  --                      3,942 of 408,285
Placed cells, cell area           47,835, 7,758 um2       48,760, 7,875 um2
Setup, func, SS (ps)              +43.7                   +43.9
Hold, func, SS / TT / FF (ps)     +30.2 / +17.6 / +5.9    +30.2 / +18.3 / +5.9
Hold, shift, SS / TT / FF (ps)    +33.9 / +18.7 / +10.1   +33.5 / +18.3 / +1.8
``core_clk`` insertion, skew (SS) 324.1 ps, 28.1 ps       324.1 ps, 28.1 ps
``hclk`` insertion, skew (SS)     136.7 ps, 2.9 ps        137.5 ps, 2.8 ps
``irq`` delay, 1st-stage slack SS --                      110.2 ps, 1,799 ps
Static IR drop, VDD / VSS         1.47% / 1.63%           1.47% / 1.63%
DRC markers beyond a stock block  0                       0
Power on the workload (TT)        99.6 mW                 99.7 mW
Coverage, lines / branches        100% / 97.7%            100% / 97.9%
Mutants, all / control            90% / 90%               90% / 90%
Throughput, core cycles per cell  2.72                    2.72
Own checks                        195 of 195              198 of 198
================================= ======================= =======================

The 1.0 ``hclk`` figures come from the patched own checks run on the 1.0
database, which measure ``hclk`` as well; the 1.0 checks do not. The
sign-off counts its own nets rerouted (419) against the ECO stage's list
(376), which leaves out the nets of the 1.0 fillers.

Worst slack by path group
-------------------------

From ``scripts/path_groups.py`` on both sign-off folders, in ps. TNS is 0
everywhere in both releases. The lane clocks move by less than 0.1 ps and are
left out.

===== ====== ===== =========== =========== ===========
Mode  Corner Check Group       1.0         1.1
===== ====== ===== =========== =========== ===========
func  SS     setup core_clk    +43.7       +43.9
func  SS     setup hclk        +560.9      +545.4
func  SS     setup path delay  +135.2      +135.2
func  SS     hold  core_clk    +34.9       +35.0
func  SS     hold  hclk        +33.9       +33.5
func  TT     hold  core_clk    +19.5       +19.6
func  TT     hold  hclk        +17.6       +18.3
func  FF     setup core_clk    +152.6      +152.6
func  FF     hold  core_clk    +5.9        +5.9
func  FF     hold  hclk        +7.0        +7.8
shift SS     hold  scan_clk    +33.9       +33.5
shift TT     hold  scan_clk    +18.7       +18.3
shift FF     hold  scan_clk    +10.1       +1.8
===== ====== ===== =========== =========== ===========

The worst setup path of both releases runs from ``ch1_ready`` to
``u_slice[1].u_unit.queue_read_index``, untouched by the ECO. The worst hold
path of release 1.1 runs from ``u_regs.request_page`` to
``u_regs.core_page`` in shift mode at FF, +1.8 ps. The ECO's hold step held
that endpoint to its 5 ps margin on its own extraction, and the sign-off reads
it 3 ps lower.

Not checked or open
-------------------

- The shift-mode hold of the page bit's copy ends 1.8 ps above zero, the
  thinnest margin of either release.
- The memories' views are typical only, as in release 1.0, so figures through
  them are estimates.
