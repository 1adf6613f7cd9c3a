# Donaghadee-PBUF

Donaghadee-PBUF is the 200 Gb/s ingress tail cache of a router buffer chip.
Eight 25.78125 Gb/s lanes arrive on their own recovered clocks. The block
deskews and descrambles them, merges one word of every lane into a 64-byte
cell, stamps the cell with a per-queue sequence number and epoch, and buffers
it in one of four slice memories that drain over 256-bit valid/ready ports to
HBM pseudo-channel controllers. It is one flat level, `pbuf`, in ASAP7 at
1.0625 GHz, with 13 SRAM macros, signed off in two modes, `func` and `shift`.

<img src="doc/images/pbuf_routed.png" alt="Routed layout of pbuf" width="260">

*Routed layout, run 014: lane strip and register-file column at the west,
queue table in the middle, slice memories in two back-to-back pairs, output
strip at the east.*

## Status

The design is **signed off**. The closing run, `make signoff` in a clean
checkout of commit `4db199d` (run 014), gave **SIGNOFF PASS** in both modes:
29 checks passed and five had nothing to judge, and `runs/signoff.csv` is its
record. The pending list `signoff/pending` is empty. The project's own checks
passed all 195 items on the same routed database, with the scan flush of all
17 chains, the four-state reset check, the pin orders and the exceptions page.
`runs/013-power-grid-and-clock-trees.rst` and `runs/014-closing-run.rst` give
the causes and fixes that led here. Every figure below comes from run 014.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 2.72 core cycles per cell | 2.7197 (printed 2.72), no cell dropped | bench `test=workload` |
| Setup, SS, func | no negative slack | +43.7 ps, TNS 0 | sign-off |
| Hold, SS, TT and FF, both modes | no negative slack | +5.9 ps at worst (func, FF); shift +10.1 ps at FF | sign-off |
| `core_clk` insertion and skew | 350 ps and 80 ps or less | 324.1 ps, 28.1 ps | `make own-checks` |
| Lane clock insertion and skew | 350 ps and 80 ps or less (about 150 ps planned) | 143.1 ps, 9.6 ps at worst | `make own-checks` |
| Gray buses and flag reads | 250 ps spread, 700 ps delay | 150.2 ps, 552.8 ps at worst (SS) | `make gray-report` |
| Synchronizer first-stage slack | 470 ps or more | 552.3 ps at worst (SS) | `make gray-report` |
| SLVT share | at most 28% of instances | 3.1% | `make own-checks` |
| Starting utilization and outline | 53%, about 1.5:1; die area at most 37,900 um2 | 53.0%, core 155.36 x 233.01 um, die 37,896 um2 | sign-off goals |
| Signal layers | M1 to M7, M8 and M9 power | routing passes with top layer M7 | sign-off |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass, with no ECO fix needed | sign-off |
| Static IR drop | 3% or less per rail | 1.47% VDD, 1.63% VSS | sign-off |
| DRC | no class of error beyond a stock block's | 0 markers beyond them | sign-off |
| Bench, gate simulation, coverage, mutants | every run; 90% lines and branches; 85% and 70% of mutants | pass; pass; 100% and 97.7%; 90% and 90% | sign-off |
| Equivalence, RTL match, crossings, LVS | pass | pass | sign-off |
| Placed cells | about 52,000, `STAGE_ENTRIES` 1 to 4 | 47,835 at 4 entries, the nearest that 1 to 4 allow | sign-off |

Nothing is pending, but these stay open or unchecked:

- The memories' Liberty views are typical only, so every timing and power
  figure through a memory is an estimate (sign-off derates them by 10%), and
  both SPEF corners come from the kit's single extraction model.
- The sequence wrap from 2^32-1 to 1 is checked by `make sequence-wrap`, in CI
  but outside the sign-off bench, which may not reach inside the design to
  preload the queue table; the mutant score does not count it.
- The sign-off's DRC samples 77 of the die's 384 windows of 10 um, and ASAP7
  has no LVS deck: the GDS is traced from metal to the cells' pins, with the
  memories as black boxes.
- The comment above the held-request exception in `constraints/func.sdc` says
  the registers load before the request toggle flips; they load on the same
  edge. The exception stands, for the reason that the Timing exceptions page
  gives.

The size check bounds the synthesized netlist by the locked 104,000 cells,
twice the planned 52,000, and the design synthesizes to 35,719 cells. The
drop map of the run is `doc/images/pbuf_drop_map.png`, the own checks'
report `reports/own_checks.txt`, the per-bus Gray report
`reports/gray_buses.rst`, and the worst paths by path group are in the run
record.

## Release 1.0

Release 1.0 is commit `7d5e694`, tagged `v1.0`. At that commit
`signoff run signoff/pbuf.toml --release` gave **SIGNOFF PASS** with the
release bars (run 015): 30 checks passed, the pending list was empty, and
the record check found every main figure equal to `runs/signoff.csv`. The
figures come from `make signoff` in a clean checkout of commit `4db199d` (run
014), whose layout the release commit shares, since only records and
documents changed between them, and they are the figures in the table
above. Signed off are both modes, `func` and `shift`,
at SS, TT and FF, with every check of the sign-off; what stays open is listed
above.

To rebuild the views, run `make signoff`, or `make place flow-final flow-eco
handoff` for the layout and views alone, and then `make handoff-check`, which
compares the large views with `views/MANIFEST.sha256`; the sign-off compares
the text views in `views/` with the new ones. The layout stages run at 8
threads and the views at 4, pinned in `flow/config.mk` and
`tools/handoff.mk`, and at those counts a clean checkout rebuilt every view
with the same checksums. The hand-off GDS is written without time stamps
for that reason.

## RTL freeze

The RTL is frozen at commit `1fb003e`, with `STAGE_ENTRIES` = 4. The outline
is frozen with it, from 5,791 um2 of synthesized cells (run 003) and 13,396
um2 of macros at 53% starting utilization and an aspect of 1.5: a core of
155.36 x 233.01 um (36,200 um2) inside a die of 159.68 x 237.33 um (37,896
um2). The frozen RTL synthesizes to 35,719 cells and 5,819 um2, a starting
utilization of 53.1%. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is listed here; none has been made.

## Using it

You need:

- the installed `signoff` command, which is the sign-off of this project;
- the team's synthesis, layout, simulation and equivalence tools, named with
  their versions in [tools/README.rst](tools/README.rst);
- OpenROAD, Verilator and KLayout, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, with the process kits in
  `$PDK_ROOT`;
- Python 3 with the packages `pytest` and `klayout` (`python3 -m pip install
  pytest klayout`);
- ImageMagick (`convert`), `patch`, `git`, `tar` and `sha256sum`.

`make needs` checks all of these, and `make signoff` runs it first and stops
with the name of whatever is missing. `make help` lists the targets.

The test command, which CI runs, is:

    make ci

It checks that the tools are present, runs the reference model's tests, the
four-state reset check, the sequence wrap run, the exceptions check, the
bench with coverage and mutants through `signoff`, synthesis and layout
through detailed placement with the placement and floorplan checks, the scan
flush and the equivalence of the placed netlist with the RTL, and the early
sign-off of the placed design.

`make signoff` rebuilds everything to GDS, runs the project's own checks
(clock insertion and skew, Gray buses and synchronizers with the per-bus
report, SLVT share, utilization, the reset check, the scan flush, the pin
orders and the exceptions page), writes the hand-off views and then runs the
whole sign-off; it runs outside CI and takes about 50 minutes on 8 threads.
`make handoff` writes the hand-off views (GDS, DEF, database, LEF, Liberty at
SS and FF, netlists, SPEF, standalone SDC of both modes) into `build/handoff`;
the text views are committed in `views/` and the large ones are checked
against `views/MANIFEST.sha256`. `make sim` runs every bench run in the
four-state simulator, and `make model` runs the protocol models (it needs
the `rumur` package).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, physical plan, timing exceptions, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the simulation models of the three macros |
| `tb/`, `tests/` | the self-checking bench, the scan flush, reset check and sequence wrap benches, the tests of the model and the checks, test inputs |
| `model/` | the reference model in Python and the protocol models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout settings and scripts, the hand-off scripts, the floorplan check, the own timing checks and report writers |
| `views/`, `reports/` | committed hand-off views and pin orders, and the per-bus Gray report, each with its generator |
| `signoff/` | the sign-off configuration, the locked limits, the bump source points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, a record of each that decided something, and the sign-off record `signoff.csv` |
