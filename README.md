# Donaghadee-PBUF

Donaghadee-PBUF is the 200 Gb/s ingress tail cache of a router buffer chip.
Eight 25.78125 Gb/s lanes arrive on their own recovered clocks. The block
deskews and descrambles them, merges one word of every lane into a 64-byte
cell, stamps the cell with a per-queue sequence number and epoch, and buffers
it in one of four slice memories that drain over 256-bit valid/ready ports to
HBM pseudo-channel controllers. It is one flat level, `pbuf`, in ASAP7 at
1.0625 GHz, with 13 SRAM macros, signed off in two modes, `func` and `shift`.

<img src="doc/images/pbuf_placed.png" alt="Placed layout of pbuf" width="260">

*Placed layout, run 006: lane strip and register-file column at the west,
queue table in the middle, slice memories in two back-to-back pairs, output
strip at the east.*

## Status

The design is **not signed off**. It has reached detailed placement on the
designed floorplan. The clock trees, routing, GDS and the whole sign-off run
are not done yet, so every layout, timing and power target below that needs
them is open, and the figures taken after placement use ideal clocks. The figures come from commit `3d0a8d4`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 2.72 core cycles per cell | 2.7197 (printed 2.72), no cell dropped | bench `test=workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass, pass, pass | `make function` |
| Setup at SS, placed (trial bar) | -47 ps or better, ideal clocks | -44.0 ps, TNS -44.0 ps | run 006 |
| Setup and hold at SS and FF, signed off | no negative slack | not run | |
| Clock insertion and skew | 350 ps and 80 ps or less | not run | |
| Gray-bus spread and delay | 250 ps spread, 700 ps delay | after placement with ideal clocks: Gray buses 43.4 ps and 163.5 ps at worst, flag reads 142.9 ps and 465.1 ps; not yet with a clock tree | run 006, `make own-checks` |
| Synchronizer first-stage slack | 470 ps or more | 595.7 ps at worst after placement, ideal clocks | run 006, `make own-checks` |
| SLVT share | at most 28% of instances | 8.3% after placement (taps not counted) | run 006, `make own-checks` |
| Starting utilization and outline | 53%, about 1.5:1 | 53.0%, core 155.36 x 233.01 um | run 006 |
| Signal layers | M1 to M7, M8 and M9 power | flow settings and placed pins checked | run 006 |
| Static IR drop | 3% or less per rail | not run | |
| Placed cells | about 52,000, `STAGE_ENTRIES` 1 to 4 | 40,577 and 5,791 taps at 4 entries | runs 001, 006 |
| Equivalence | placed netlist equal to the RTL | equal, with `scan_en` held low | run 006 |
| Early sign-off | constraints, exceptions, taps | pass | run 006 |

Closed: the specification and the review table, the protocol models, the
reference model, the full RTL and its bench, the constraints of both modes,
placement on the designed floorplan, the scan flush of all 17 chains, and the
four-state reset check. Open: the clock trees, routing, GDS, the whole
sign-off in both modes, the clock insertion and skew check (it fails until a
tree is built), and IR drop. The failing path after
placement and its cause are in `runs/006-wider-output-strip.rst`.

## Using it

You need the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, and the team's
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `make help` lists the targets.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the bench and mutants through `signoff`,
synthesis and layout through detailed placement with the placement and
floorplan checks, the equivalence of the placed netlist with the RTL, and the
early sign-off of the placed design. `make sim` runs every bench run in the
four-state simulator, and `make model` runs the protocol models (it needs the
`rumur` package).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, physical plan, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the simulation models of the three macros |
| `tb/`, `tests/` | the self-checking bench, the model and floorplan-check tests, test inputs |
| `model/` | the reference model in Python and the protocol models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout settings and scripts, the floorplan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
