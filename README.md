# Donaghadee-PBUF

Donaghadee-PBUF is the 200 Gb/s ingress tail cache of a router buffer chip.
Eight 25.78125 Gb/s lanes arrive on their own recovered clocks. The block
deskews and descrambles them, merges one word of every lane into a 64-byte
cell, stamps the cell with a per-queue sequence number and epoch, and buffers
it in one of four slice memories that drain over 256-bit valid/ready ports to
HBM pseudo-channel controllers. It is one flat level, `pbuf`, in ASAP7 at
1.0625 GHz, with 13 SRAM macros, signed off in two modes, `func` and `shift`.

<img src="doc/images/pbuf_routed.png" alt="Routed layout of pbuf" width="260">

*Routed layout, run 011: lane strip and register-file column at the west,
queue table in the middle, slice memories in two back-to-back pairs, output
strip at the east.*

## Status

The design is **not signed off**. The first full pass went from the RTL to a
routed database and GDS, and the whole sign-off ran in both modes twice: on
the routed design (run 011, commit `8367b62`) and after an electrical ECO on
its database (run 012, commit `4f3feba`). Static IR drop and DRC on the power
grid's via stacks still fail, and each stands in `signoff/pending` with its
figure. Run 012 also failed lock, sdc and exceptions, because the scan-port
budgets and constraints were changed while it ran; the committed fix passes
lock, and sdc and exceptions are to be judged again by the next whole run.
`runs/011-first-full-pass.rst` and `runs/012-eco-and-second-sign-off.rst`
give the causes. The figures below come
from run 011 unless a row names run 012.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 2.72 core cycles per cell | 2.7197 (printed 2.72), no cell dropped | 011, bench `test=workload` |
| Setup, SS, func | no negative slack | +10.5 ps, TNS 0 | 011 |
| Hold, SS and FF, both modes | no negative slack | +5.9 ps at worst (FF, func) | 011 |
| `core_clk` insertion and skew | 350 ps and 80 ps or less | 348.2 ps, 22.1 ps | 012, `make own-checks` |
| Lane clock insertion and skew | 350 ps and 80 ps or less (about 150 ps planned) | 162.8 ps, 9.7 ps at worst | 012, `make own-checks` |
| Gray buses and flag reads | 250 ps spread, 700 ps delay | 152.5 ps, 533.5 ps at worst | 012, `make own-checks` |
| Synchronizer first-stage slack | 470 ps or more | 488.7 ps at worst | 011, `make own-checks` |
| SLVT share | at most 28% of instances | 0.5% | 011, `make own-checks` |
| Starting utilization and outline | 53%, about 1.5:1 | 53.0%, core 155.36 x 233.01 um | 011 |
| Signal layers | M1 to M7, M8 and M9 power | routing passes with top layer M7 | 012 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass after the ECO (5 pins over in run 011) | 012 |
| Static IR drop | 3% or less per rail | **7.43% VDD, 6.50% VSS (fails)** | 012 |
| DRC | no class of error beyond a stock block's | **152 markers in 2 rules (fails)** | 011 |
| Bench, gate simulation, coverage, mutants | every run; 90% lines and branches; 85% and 70% of mutants | pass; pass; 100% and 97.7%; 90% and 85% | 011, 012 |
| Equivalence, RTL match, crossings, LVS | pass | pass | 012 |
| Placed cells | about 52,000, `STAGE_ENTRIES` 1 to 4 | 48,930 at 4 entries | 011 |

## RTL freeze

The RTL is frozen at commit `1fb003e`, with `STAGE_ENTRIES` = 4. The outline
is frozen with it, from 5,791 um2 of synthesized cells (run 003) and 13,396
um2 of macros at 53% starting utilization and an aspect of 1.5: a core of
155.36 x 233.01 um (36,200 um2) inside a die of 159.68 x 237.33 um (37,896
um2). The frozen RTL synthesizes to 35,719 cells and 5,819 um2, a starting
utilization of 53.1%. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is listed here.

## Using it

You need the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, ImageMagick for
the picture, and the team's synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). `make help` lists the
targets.

The test command, which CI runs, is:

    make ci

It checks that the tools are present, runs the reference model's tests, the
four-state reset check, the bench with coverage and mutants through
`signoff`, synthesis and layout through detailed placement with the placement
and floorplan checks, the scan flush and the equivalence of the placed netlist
with the RTL, and the early sign-off of the placed design. `make signoff`
rebuilds everything to GDS, runs the project's own checks and then the whole
sign-off; it runs outside CI. `make sim` runs every bench run in the
four-state simulator, and `make model` runs the protocol models (it needs the
`rumur` package).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, physical plan, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the simulation models of the three macros |
| `tb/`, `tests/` | the self-checking bench, the scan flush and reset check, the tests of the model and the checks, test inputs |
| `model/` | the reference model in Python and the protocol models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout settings and scripts, the floorplan check and the own timing checks |
| `signoff/` | the sign-off configuration, the locked limits, the bump source points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
