# Donaghadee-PBUF

Donaghadee-PBUF is the 200 Gb/s ingress tail cache of a router buffer chip.
Eight 25.78125 Gb/s lanes arrive on their own recovered clocks. The block
deskews and descrambles them, merges one word of every lane into a 64-byte
cell, stamps the cell with a per-queue sequence number and epoch, and buffers
it in one of four slice memories that drain over 256-bit valid/ready ports to
HBM pseudo-channel controllers. It is one flat level, `pbuf`, in ASAP7 at
1.0625 GHz, with 13 SRAM macros, signed off in two modes, `func` and `shift`.
Releases 2.0 to 2.2 are a 1.2 GHz speed grade of the same block, with a
layout of their own and the same pins. Release 2.2 also mends three faults
of function at the control port and in the epoch, which the releases before
it keep.

<img src="doc/images/pbuf_routed.png" alt="Routed layout of pbuf" width="260">

*Routed layout, run 014: lane strip and register-file column at the west,
queue table in the middle, slice memories in two back-to-back pairs, output
strip at the east.*

## Status

Releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2 are **signed off**. Release 1.0 is
the layout that `make signoff` builds from the RTL. Release 1.1 adds the
interrupt output `irq` and 74 spare-cell groups as an ECO on that layout
(`signoff/pbuf_eco.toml`), and release 1.2 changes the loss-of-lock count in
metal alone, on two of those spares (`signoff/pbuf_eco_1_2.toml`). Release
2.0 is the 1.2 GHz grade (`signoff/pbuf_1200.toml`): release 1.2's RTL laid
out anew at 833.333 ps, a drop-in for 1.2 with the same outline, pins, pin
order and supply pins, released at commit `ce6eedb` (runs 028 and 029).
Release 2.1 lays the same grade out again, released at `32fab43` (runs 038
and 039). Release 2.2 mends three faults of function in the grade's RTL and
lays it out anew, and the main line builds it in place of 2.1; releases 2.0
and 2.1 build from their release commits. Releases 1.0 to 1.2 keep the
faults that release 2.2 mends (Release 2.2, below).

The closing run of release 2.2, in a clean checkout of `42aa985` (run 041),
built releases 1.0 to 1.2 and then release 2.2 from synthesis, with its views
byte for byte those committed, and gave **SIGNOFF PASS** for release 2.2
with every check (30 checks passed); `runs/signoff.csv` holds its record, and the
pending list `signoff/pending` is empty. Releases 1.0 to 1.2, whose files
did not change, keep the SIGNOFF PASS of run 038 (29, 30 and 31 checks).
Release 2.2 meets its setup, hold-buffer, cell area and power targets; its
own target of 5 ps of hold on every end is missed at 100 port registers,
and stays listed with the other open items. The release sign-offs passed at
the release commits (1.0 at `7d5e694`, run 015; 1.1 at `c9e6ccb`, run 017;
1.2 at `19da34c`, run 021; 2.0 at `ce6eedb`, run 029; 2.1 at `32fab43`,
run 039; 2.2 at `5b6d028`, run 042). A release is named by its commit: `git checkout COMMIT`
in a clone, then `make signoff`, builds and signs it off (with the releases
before it from 1.1 on). The project's own checks passed on every layout (195
items on 1.0, 198 on 1.1, 1.2, 2.0 and 2.1, 209 on 2.2), with the scan flush
of all 17 chains, the four-state reset check, the pin orders and the
exceptions page of each release. The figures below are release 1.0's; those
of the later releases stand beside them under their releases.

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
  gives. The 1.0 file stays as released, and the release 1.1 constraint patch
  (`eco/2_constraints.patch`) carries the corrected comment.

The size check bounds the synthesized netlist by the locked 104,000 cells,
twice the planned 52,000, and the design synthesizes to 35,719 cells. The
drop map of the run is `doc/images/pbuf_drop_map.png`, the own checks'
report `reports/own_checks.txt`, the per-bus Gray report
`reports/gray_buses.rst`, and the worst paths by path group are in the run
record.

## Release 1.0

Release 1.0 is commit `7d5e694`. At that commit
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

## Release 1.1

Release 1.1 adds the interrupt output `irq` with the registers `IRQ_STATUS`
(0x40) and `IRQ_ENABLE` (0x44), and 74 spare-cell groups for later changes in
metal alone, as an ECO on the routed 1.0 database. The 1.0 RTL, constraints
and scripts stay in the tree as released, and every 1.1 change to the RTL,
constraints, bench, model and check scripts is a patch in `eco/`, which `make
eco-source` applies to a copy in `build/eco/src`. The ECO stage
(`flow/eco/irq_eco.tcl`) splices the separately synthesized patch logic in
front of the changed registers' D pins, adds the pin, the new flip-flops on
nearby clock leaves and in their chains, and the spares, and routes only what
changed. The plan's section "Release 1.1: interrupt and spare cells" gives
the design, and `runs/016-release-1-1.rst` the run.

<img src="doc/images/pbuf_eco.png" alt="Release 1.1 layout with the ECO cells and spares marked" width="260">

*Release 1.1, run 016: the ECO's cells in magenta near the control port,
spare groups in yellow.*

| Target | Specification | Release 1.0 | Release 1.1 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS in both modes | PASS, 29 checks | PASS, 30 checks (with `frozen`) |
| Frozen layout | placement, pins, pin order, outline and clock tree of 1.0 kept | -- | pass: 925 cells added, 0 removed, resized or moved, 419 nets rerouted |
| Equivalence | final netlist equal to the synthesized RTL | pass | pass, against the resynthesized 1.1 RTL |
| Setup, SS, func | no negative slack | +43.7 ps | +43.9 ps |
| Hold, both modes, SS to FF | no negative slack | +5.9 ps (func, FF) | +1.8 ps (shift, FF), +5.9 ps (func, FF) |
| `irq` output | 1.0 ns output delay against `hclk`, as the AHB outputs | -- | met in both modes |
| `irq` synchronizer first stage | at least half a core period (470.6 ps) | -- | 1,799 ps at SS |
| `core_clk` insertion and skew | 350 ps and 80 ps or less | 324.1 ps, 28.1 ps | 324.1 ps, 28.1 ps |
| `hclk` insertion and skew | (measured for the ECO) | 136.7 ps, 2.9 ps | 137.5 ps, 2.8 ps |
| Spare cells | a group within about 15 um of every gate | -- | 74 groups, 740 cells, 92.8 um2; every cell within 15.1 um |
| Static IR drop | 3% or less per rail | 1.47% VDD, 1.63% VSS | 1.47% VDD, 1.63% VSS |
| DRC | no class of error beyond a stock block's | 0 beyond them | 0 beyond them |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 97.7%; 90%, 90% | 100%, 97.9%; 90%, 90% |
| Throughput | at most 2.72 core cycles per cell | 2.72 | 2.72 |
| Placed cells, power | about 52,000 cells | 47,835, 99.6 mW | 48,760, 99.7 mW |

Run 016 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit `5f24702`, and every figure in the table comes from it; the release 1.0 figures are those of run 014 again, since the layout came out bit for bit the same.

Release 1.1 is commit `c9e6ccb`. At that commit
`signoff run signoff/pbuf_eco.toml --release` gave **SIGNOFF PASS** with the
release bars (run 017): 31 checks passed, the pending list was empty, and the
record check found every main figure equal to `runs/signoff.csv`.

The 1.1 views are in `views_1_1` (`make eco-handoff`, then `make
eco-handoff-update`), and `views` stays as released. To build 1.0, run `make
place flow-final flow-eco`; to build 1.1 on it, run `make eco-layout`, which
synthesizes the patched sources and the patch logic and writes the layout to
`build/eco/layout`. `make signoff` does both and signs both off.

Open in release 1.1, besides what stays open from 1.0:

- The sign-off's frozen check lists the new flip-flops, not the clock leaves
  they load, so the `[frozen]` table names the flip-flops under `except` and
  the ten loaded leaves in its reason and in the ECO's list of changes.
- A write that is open at a core reset and that the core had already
  performed looks at the ports like one that it had not, since the reset
  clears what the write set, so the bench checks that outcome for reads
  only.
- Mutant 18 of the 1.1 logic survives: it makes `irq` rise one core cycle
  later after a core reset, which is still inside the specified bound.

## Release 1.2

Release 1.2 changes one rule and makes the change in metal alone. From this
release `LOCK_LOSSES` counts, and `IRQ_STATUS.LOCK_LOST` is set by, a loss of
lock only while `CONTROL.RX_ENABLE` is 1, so that software's own disables,
such as a retrain, no longer count as link faults. A loss from an alignment
error, a lane overflow or a lane reset still counts. In the RTL the
loss-of-lock event register takes the aligner's loss AND `RX_ENABLE`
(`eco/1_2/1_rtl.patch`), and the bench, model and checks follow in
`eco/1_2/`, applied after the 1.1 patches to a copy in `build/eco_1_2/src`.
On the routed 1.1 layout the ECO stage (`flow/eco_1_2/`) builds the gate from
the inverter and NOR2 of the spare group `spare_g38`, 3.3 um from the event
register, with their inputs cut from the group's tie net. It routes only the
five changed nets, on M2 to M4 and V1 to V3, with every other net held, so
the base layers and the masks of M5 to M9 and V4 to V8 are those of 1.1. The
plan's section "Release 1.2: loss-of-lock count, in metal alone" gives the
design, and `runs/018-release-1-2-eco.rst` the run.

<img src="doc/images/pbuf_eco12_change.png" alt="Release 1.2 change: the rewired spares and their five nets" width="420">

*Release 1.2, run 020: the five rerouted nets from the `RX_ENABLE` register
(top) to the used spares and the event register (framed, and enlarged at the
right). `doc/images/pbuf_eco12.png` shows the whole die with the spare groups
and the two used spares marked.*

| Target | Specification | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS in both modes | PASS, 30 checks | PASS, 31 checks (with `frozen` and `faults`) |
| Frozen layout | base layers, pins, pin order, outline, clock trees and the M5 to M9 and V4 to V8 masks of 1.1 kept | -- | pass: 0 cells added, removed, resized or moved, 5 nets rerouted, no mask above M4 or V3 changed |
| Equivalence | final netlist equal to the synthesized RTL | pass | pass, against the synthesized 1.2 RTL |
| Gate dropped (1.1 behaviour) | the bench fails on it | -- | fails (sign-off `faults`) |
| Setup, SS, func | no negative slack | +43.9 ps | +43.9 ps |
| Hold, both modes, SS to FF | no negative slack | +1.8 ps (shift, FF), +5.9 ps (func, FF) | +1.8 ps (shift, FF), +5.9 ps (func, FF) |
| Changed paths, on the stage's extraction | the stage's own targets, 3.3 ps setup and 3.6 ps hold (its gap to sign-off measured on 1.1) | -- | +169.6 ps setup (loss path, SS), +65.9 ps hold (enable path, FF) |
| `core_clk`, `hclk` insertion and skew | 350 ps and 80 ps or less | 324.1/28.1 ps, 137.5/2.8 ps | 324.1/28.1 ps, 137.5/2.8 ps |
| Spare cells | -- | 740 | 738 left; `spare_g38` keeps 7 of its 9 |
| Static IR drop | 3% or less per rail | 1.47% VDD, 1.63% VSS | 1.47% VDD, 1.63% VSS |
| DRC | no class of error beyond a stock block's | 0 beyond them | 0 beyond them |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 97.9%; 90%, 90% | 100%, 97.9%; 90%, 90% |
| Throughput | at most 2.72 core cycles per cell | 2.72 | 2.72 |
| Placed cells, power | about 52,000 cells | 48,760, 99.7 mW | 48,760, 99.7 mW |

The release 1.1 figures are those of run 016 at commit `5f24702`, and the
release 1.2 figures come from run 020, `make signoff SIGNOFF_FLAGS=--record`
in a clean checkout of commit `c15ac6c`, which rebuilt 1.0 and 1.1 with the
same checksums as before. The stage's figures of the changed paths are on its
own extraction; on the sign-off's extraction they were within 6 ps of them
(run 018, on the same layout).

Release 1.2 is commit `19da34c`. At that commit
`signoff run signoff/pbuf_eco_1_2.toml --release` gave **SIGNOFF PASS** with
the release bars (run 021): 32 checks passed, the pending list was empty,
and the record check found every main figure equal to `runs/signoff.csv`.

The 1.2 views are in `views_1_2` (`make eco12-handoff`, then `make
eco12-handoff-update`), and `views` and `views_1_1` stay as released. To
build 1.2, build 1.0 and 1.1 as above and run `make eco12-layout`, which
writes the layout to `build/eco_1_2/layout`; `make eco12-checks` runs its
own checks and `make eco12-synth` synthesizes the 1.2 sources for the
equivalence check. `make signoff` builds and signs off all three.

Open in release 1.2, besides what stays open from 1.0 and 1.1:

- The sign-off draws no mutant of the new gate, so the configuration names
  the dropped gate as a `[[fault]]`, which the bench must fail.
- The 1.2 database is read back from its DEF, so its abstract lists the
  supply pins first; its pins and obstructions are those of 1.1.

## Release 2.2: the grade with three faults mended

<img src="doc/images/pbuf_2_2_routed.png" alt="Routed layout of release 2.2" width="400">
<img src="doc/images/pbuf_2_2_port_group.png" alt="Channel 3 port group of release 2.2" height="600">

*Left: release 2.2's routed die, the layout of runs 040 and 041, with the
frame of the close-up. Right: channel 3's port group, coloured as in release
2.1's picture below.*

Release 2.2 is the 1.2 GHz grade with three faults of function mended in
the RTL (`grade_1200/1_rtl.patch`), each seen at the ports on legal input,
and the reset synchronizers' third stage held as a first stage:

- A write that completed before a core reset could be performed again
  after it, when a one-cycle `hresetn` fell within about two `hclk` cycles
  of the core's release, because the `hclk` side cleared the request toggle
  on its lagging view of the core reset. The `hclk` side now flags the
  cycles in which it may clear the toggle, the core follows the toggle
  while it sees the flag, and no access is launched meanwhile.
- A transfer at the first `hclk` edge after an `hresetn` pulse that one edge
  saw was taken and then cut with a false OKAY (a read answered 0, a write
  lost), because the transfer decode looked at the synchronous reset, two
  edges behind the reset status. It now takes the status.
- A core reset in which every lane was seen in reset cleared the epoch to 0,
  which a read side that lived through the reset could still hold. Every
  core reset now advances the epoch, and nothing clears it, so its value
  after power-up is arbitrary (specification, Sequence numbers and epoch).
- Every path out of each reset synchronizer's `reset_stage3`, which samples
  the reset status as it falls, is held and measured to half the core
  period, with a row for each of the ten synchronizers in the own checks and
  the Gray report (`views_2_2/gray_buses.rst`).

The grade bench has a case for each fault inside its twelve runs
(`grade_1200/4_bench.patch`); each fails on release 2.1's RTL and passes on
release 2.2's. The specification, the interface page, the reference model
and the order model (`grade_1200/4_model.patch`) state the rules that the
RTL has. The ports, pins, pin order, outline, supply pins and limits are
those of releases 1.2 to 2.1, so release 2.2 drops into their place. The
layout is a new run of the grade's flow, in which two steps changed (run
040): a register that the tree builder leaves alone behind a chain of
single-load buffers is hung on a neighbouring leaf, and the second ECO
round takes delay cells out of ends that miss setup and holds new ones to
4 ps of setup, since routed they cost up to 3.5 ps more than the round
foresaw. `make build-2-2` builds release 2.2 from synthesis to the views
and own checks, and `make signoff` signs it off after releases 1.0 to 1.2;
release 2.1 stays buildable from its release commit `32fab43`, and
`views_2_1/` stays as released. Release 2.2 is commit `5b6d028`, at which
`signoff run signoff/pbuf_1200.toml -D grade=build/grade_1200 --release`
gave **SIGNOFF PASS** with the release bars (run 042): 31 checks passed and
the record check found every main figure equal to `runs/signoff.csv`. At
`3bc4fd0` the ECO script's repeated steps became shared procedures, and both
rounds rebuilt the same `7_eco` and `8_eco` DEFs. Every ECO script of release 2.1, both rounds
and the power step, builds release 2.2 too. The only script that changes
the layout outside the build and CI is still the trial of the balanced ready
trees
(`flow/grade/ready_tree.tcl`, run 032), which runs at commit `b032761`.

| Target | Release 2.1 (run 038) | Release 2.2 (run 041) | Run |
| --- | --- | --- | --- |
| Function, crossings (sign-off) | pass | pass, with the three cases | 041, sign-off |
| Setup, every mode and corner | +0.45 ps | +2.91 ps (func SS) | 041, sign-off |
| Hold at sign-off, every end | +0.70 ps; 9 ends under 5 ps | +0.49 ps; 100 ends under 5 ps, all channel 3 port registers at func FF (own target **missed**) | 041, `make grade-hold-margin` |
| Hold buffers; of them scan shift | 4,003; 1,058 | 3,686; 916 (functional 1,662 largest) | 041, `make grade-hold-budget` |
| Cell area, goal 7,750 um2 | 7,720.1 um2 | 7,702.6 um2 | 041, sign-off goal |
| Power at the workload, goal 109.894 mW | 109.876 mW | 109.866 mW | 041, sign-off goal, `reports/power_groups_2_2.txt` |
| `core_clk` insertion, skew | 325.0 ps, 61.0 ps | 324.3 ps, 61.2 ps | 041, own checks |
| Lane clocks; Gray delay, spread | 153.9 / 37.8 ps; 584.1 / 174.4 ps | 147.7 / 32.5 ps; 578.1 / 140.2 ps | 041, own checks, `views_2_2/gray_buses.rst` |
| First-stage slack, 416.7 ps or more | 557.5 ps (reset stage 3 not measured) | 500.1 ps; reset stage 3 636.4 ps at worst | 041, own checks |
| Placed cells, utilization | 46,635, 58.8% | 46,604, 58.7% | 041, sign-off |
| SLVT share | 2.8% | 3.7% | 041, own checks |
| Static IR drop | 1.61% VDD, 1.80% VSS | 1.62% VDD, 1.80% VSS | 041, sign-off |
| Throughput, 3.07 core cycles per cell at most | 3.0717 | 3.07 (no pipeline change, no flight register) | 041, bench |
| Lines, branches; mutants, control mutants | 100%, 97.9%; 90%, 90% (run 028, the same RTL and bench) | 100%, 98.2%; 90%, 85% | 041, sign-off |
| Every other limit and own check | pass: own checks 198, sign-off 30 | pass: own checks 209 of 209 | 041 |

Open in release 2.2, each written down in its run record:

- The own target of 5 ps of hold on every end is missed on 100 port
  registers of channel 3 at func FF (0.5 to 5.0 ps), against 9 in release
  2.1. The second round's delay cells are now held to 4 ps of setup, and
  one cell gains about 7 ps at FF for some 16 ps at SS, so the ends whose
  windows would allow 5 ps get no cell (run 040).
- The 4 ps floor was set from cells whose setup was checked through their
  own pin only; how much the new check of every end behind the driver
  closes that gap was not measured apart (run 040).
- Mutant 111 of release 2.2's draw survives: the flush end of lane 5 is
  not loaded at an overflow. No run of the bench overflows that lane while
  it holds, and no case was added for it in this release.
- Four-state simulations show the epoch unknown, since nothing resets it.
  The reset check reads every register and passes.
- The lane's write side takes words on its synchronous reset, so it still
  writes the word at the edge after `rx_rst_n` falls. The core's reload
  discards it and no such word is delivered, so the RTL was not changed
  there (run 040, specification, Resets).
- From releases 1.0 to 2.1, unchanged: typical-only memory views, one
  extraction model, DRC on sampled windows, the sequence wrap outside the
  sign-off bench, mutant M7, the write at a core reset checked for reads
  only, and the 418 flow hold buffers on the lane data registers.

## Release 2.1: the grade laid out again

<img src="doc/images/pbuf_2_1_routed.png" alt="Routed layout of release 2.1" width="400">
<img src="doc/images/pbuf_2_1_port_group.png" alt="Channel 3 port group of release 2.1" height="600">

*Left: release 2.1's routed die, the layout of runs 037 and 038, with the
frame of the close-up. Right: channel 3's port group: the 263 port registers
(blue), the ready buffers and inverters from `ch3_ready` (orange), the select
cells (cyan), the ECO's delay cells (magenta) and the clock leaves of the
registers (green).*

Release 2.1 replaces release 2.0's layout of the 1.2 GHz grade with the same
RTL, limits, bench, outline, ports, pins, pin order and supply pins, so it
drops into the place of 1.2 and 2.0 (specification, Release 2.1). It
changes no function. Release 2.0 stays buildable from its release commit
`ce6eedb`, and `views_2_0/` stays as released; release 2.1's views are in
`views_2_1/`. At its release commit `32fab43`, `make build-2-1` builds it
from synthesis to the views and own checks, and `make signoff` signs it off
after releases 1.0 to 1.2.

Three changes make the layout. Each scan chain is reordered by clock leaf
inside the clock-tree stage, before the repair (`flow/scan_procs.tcl`, which
the placement-time stitch and the scan reports share), so 95% of the hops
join flops on one leaf and scan shift is no longer the largest class of hold
buffers. The ECO then runs a second round (`make grade-eco-signoff`) on the
sign-off's own extraction and timing of the first round's layout, holding
every end to 5.3 ps of hold where setup keeps 1.5 ps. Last, in the same
round, each logic cell off the clock network whose paths all keep 20 ps of
setup takes the next higher threshold flavour, which saves power without
new wires (3,196 cells, run 037). The balanced ready trees of the plan were
laid out twice and cost setup on the ready paths without widening the
windows, so they are not in the release (run 032).

| Target | Release 2.0 (run 028) | Release 2.1 goal | Release 2.1 (run 038) | Run |
| --- | --- | --- | --- | --- |
| Function, crossings (sign-off) | pass | pass | pass (failed in run 034, mended) | 034, 038 |
| Setup, every mode and corner | +2.4 ps | 0 or more | +0.45 ps (func SS) | 038, sign-off |
| Hold at sign-off, every end, both modes, SS to FF | +1.7 ps; 47 ends under 5 ps | 5 ps or more on every end | +0.70 ps; 9 ends under 5 ps, all func FF (**missed** after three attempts; fewest: 8 ends, run 035) | 033, 035, 038, `make grade-hold-margin` |
| Hold buffers; of them scan shift | 5,161; 2,812 (largest class) | 4,100 or fewer; scan shift not the largest | 4,003; 1,058 (functional 1,674 largest) | 038, `make grade-hold-budget` |
| Cell area (sign-off) | 7,822.8 um2 | 7,750 um2 or less | 7,720.1 um2 | 038, sign-off goal |
| Power at the workload | 109.894 mW | no more than 2.0's, split by group | 109.876 mW | 037, 038, sign-off goal, `reports/power_groups_2_1.txt` |
| `core_clk` insertion, skew | 325.5 ps, 61.0 ps | 325.5 ps or less, 80 ps or less | 325.0 ps, 61.0 ps | 038, own checks |
| Lane clocks; Gray delay, spread; first stages | 153.1 / 37.2 ps; 562.5 / 171.8 ps; 585.4 ps | limits | 153.9 / 37.8 ps; 584.1 / 174.4 ps; 557.5 ps | 038, own checks, `views_2_1/gray_buses.rst` |
| Placed cells, utilization | 47,929, 59.1% | about 52,000 estimated | 46,635, 58.8% | 038, sign-off |
| SLVT share | 5.1% | 28% allowed | 2.8% | 038, own checks |
| Static IR drop | 1.61% VDD, 1.80% VSS | 3% or less per rail | 1.61% VDD, 1.80% VSS | 038, sign-off |
| Every other limit and own check | pass | pass | pass: own checks 198 of 198, sign-off 30 of 30 | 038 |

Run 038's figures come from a clean checkout of `b21d1ee`, whose layout and
views are those of run 037 (commits `b066d31` and `ada08ea` for the power
step). Runs 033 to 036 came from `e1852d8`, `c10676c`, `ecd1e36`, `b4cef6f`
and `415da1b`, each given in its record. Release 2.0's figures are run
028's, at `25b8856`.

Release 2.1 is commit `32fab43`. At that commit `signoff run
signoff/pbuf_1200.toml -D grade=build/grade_1200 --release` gave **SIGNOFF
PASS** with the release bars (run 039): 31 checks passed and the record
check found every main figure equal to `runs/signoff.csv`. It is signed off
by run 038's `make signoff`: SIGNOFF PASS with
every check, the goals met (cell area 7,720.1 of at most 7,750 um2, power
109.876 of at most 109.894 mW), the views equal to `views_2_1/MANIFEST.sha256`,
and the scan flush of every chain, the reset check, the floorplan and scan
check, the pin orders and the supply pins (58 shapes equal to release 1.2's)
passing. The floorplan and scan check now also fails a chain that ends on
`reset_stage3` (`tests/cases/bad_chain_end.def`), and `make
grade-chain-table-bad` shows the chain table failing on a cut and on a forked
chain. The power step took the first-stage slack from 584.9 to 557.5 ps, on
the core reset's path from `reset_stage2` to `reset_stage3`, which the
sign-off's constraints time at a whole core period; the limit is 416.7 ps.

Open in release 2.1, each written down in its run record:

- Setup is met by 0.45 ps at func SS on the ready path from `ch1_ready` to
  `u_slice[1].u_unit.ch_data[229]`. It was +2.1 ps before the power step,
  which changed no cell of that path: the register nearest the mean clock
  arrival, from which the sign-off counts the ready ports' budget, moved
  1.7 ps later, and why was not found (run 037).
- Hold of 5 ps on every end is missed after three attempts: the two ready
  trees of run 032 and the sign-off-timed second ECO round of run 033. On
  run 035's layout 8 port registers keep 0.7 to 5 ps at func FF, and on run
  033's 19 kept 1.3 to 5 ps (the queue and `cell_out` registers, and
  `ch_data` registers of channels 1 and 3), because none has
  the setup for a whole delay cell (about 17.5 ps of setup for 8 ps of
  hold) and a threshold-flavour step gives too little. Run 038's layout has
  9 such ends at func FF, 0.7 to 5.0 ps (`make grade-hold-margin`). A probe that moved
  short registers to an earlier clock leaf nearby found no leaf for the
  queue registers, the worst of them (run 033). On run 038's layout, as on
  run 035's, one end, `u_slice[3].u_unit.cell_out`, has a window sum of 3.4 ps, under the
  5 ps that delay alone can reach (`reports/port_window_2_1.txt`; release
  2.0 had none, `reports/port_window_2_0.txt`).
- The ready trees of the plan are not in the release (run 032): with both
  polarities from a root at the pin they added a stage ahead of every select
  and lost setup on the ready paths.
- The ports class of hold buffers holds 819 buffers (runs 035 and 037): 418
  single buffers on the lane data registers `u_lane[*].u_rx.data_q` and 289
  on the `hrdata` outputs (`reports/hold_classes_2_1.txt`), where release
  2.0's whole class held 422, 256 of them on `hrdata`. The
  flow's hold repair adds them, one on the data input of each such
  register, although the sign-off reads at least 69.0 ps of hold at func FF
  on those inputs (66.0 ps in release 2.0), far above the flow's 9 ps
  margin; why the flow reads them under it was not found (runs 031 and
  037).
- From release 2.0, unchanged: the grade bench's five `hclk` phases and the
  3.07 throughput goal at two decimals; from releases 1.0 to 1.2,
  typical-only memory views, one extraction model, DRC on sampled windows,
  the sequence wrap outside the sign-off bench, mutant M7, and the write at
  a core reset checked for reads only.

## Release 2.0: 1.2 GHz speed grade

<img src="doc/images/pbuf_2_0_routed.png" alt="Routed layout of the 1.2 GHz grade" width="400">
<img src="doc/images/pbuf_2_0_port_group.png" alt="Channel 3 port group" height="600">

*Left: the routed grade, run 027, with the frame of the close-up. Right:
channel 3's port group beside its pin band: the 263 port registers (blue),
the ready buffering from `ch3_ready` (orange), the ECO's delay cells
(magenta) and the clock leaves that feed the registers (green).*

Release 2.0 runs `core_clk` at 833.333 ps with exactly the function, outline,
ports, pins, pin order and supply pins of release 1.2 (specification,
Release 2.0). Its sources are the release 1.2 copy with the patches in
`grade_1200/` and `tools/grade_1200/`, built in `build/grade_1200`; its
sign-off configuration is `signoff/pbuf_1200.toml` on the grade's locked
limits, with a `[frozen]` table from the routed release 1.2 DEF, and its
views are in `views_2_0/`. At its release commit `ce6eedb`, `make build-2-0`
builds it from synthesis to the views and own checks, and `make signoff`
signs it off after releases 1.0 to 1.2; the main line now builds release 2.1
in its place. The grade's RTL is release 1.2's (RTL freeze, below).

The grade is a new layout: synthesis, placement with the spare groups
designed in, clock trees, routing and an ECO of its own on the routed
database. The ready inputs of the channel ports bound it. Each port
register must see `chS_ready` within 196.3 ps inside the block and, with a
minimum input delay of 0 ps from the mean clock arrival, later than its own
clock's lateness, and the sign-off's derates take some 50 ps of that
window. The routed release 1.2 port meets the 196.3 ps (run 024), so the
clock-gated port of the plan was not made; hold on six port registers was
-7.6 ps there. The flow now feeds the memories' clocks one tree level early
(2,046 fewer hold buffers), repairs hold with a 9 ps margin set from the
measured gap between its extraction and the sign-off's, gives the clock
ports SLVT buffers, holds the synchronizers' first stages to half a period,
and its ECO lengthens each short ready path by a threshold-flavour step or a
delay cell while setup keeps a floor (runs 025 to 027).

| Target | Specification | Release 1.2 | Release 2.0 | Run |
| --- | --- | --- | --- | --- |
| Clock | `core_clk` | 941.176 ps | 833.333 ps | |
| Throughput | 2.72 / 3.07 core cycles per cell at most | 2.7197 | 3.0717 (printed 3.07), no cell dropped | 022 |
| Setup, SS, func | no negative slack | +43.9 ps | +2.4 ps, on a ready path | 027, 028, sign-off |
| Hold, SS, TT and FF, both modes | no negative slack | +1.8 ps (shift, FF) | +1.7 ps (func, FF, a port register); shift +12.0 ps at FF | 027, 028, sign-off |
| Hold margin at sign-off | 5 ps planned | -- | 5 ps or more on every end but 47 of 1,052 port registers (1.7 to 5 ps) | 027 |
| Ready path inside the block | 196.3 ps | 250 ps of 300.9 | met on every port register (setup above) | 027 |
| `core_clk` insertion and skew | 350 ps and 80 ps; 324.1 ps planned | 324.1 ps, 28.1 ps | 325.5 ps, 61.0 ps | 027, own checks |
| Lane clock insertion and skew | 350 ps and 80 ps | 143.1 ps, 9.6 ps | 153.1 ps, 37.2 ps at worst | 027, own checks |
| Gray buses and flag reads | 250 ps spread, 700 ps delay | 150.2 ps, 552.8 ps | 171.8 ps, 562.5 ps | 027, `views_2_0/gray_buses.rst` |
| Synchronizer first-stage slack | half the period (470.6 / 416.7 ps) | 552.3 ps | 585.4 ps | 027 |
| SLVT share | 28% allowed, 20% planned | 3.1% | 5.1% | 027, own checks |
| Placed cells, utilization | about 52,000 cells estimated | 48,760 | 47,929, 59.1% placed | 027, 028, sign-off |
| Hold buffers | -- | 4,568 (1.0) | 5,161 (6,982 before the memory clocks moved) | 024, 027 |
| Supply pins | equal to release 1.2's | -- | 58 shapes equal | 027, `make supply-pins` |
| Ports, pins, pin order, outline | equal to release 1.2's | -- | equal (`[frozen]`, pin orders) | 027 |
| Static IR drop | 3% or less per rail | 1.47% VDD, 1.63% VSS | 1.61% VDD, 1.80% VSS | 028, sign-off |
| Power | at the workload, macro power as the limits | 99.7 mW | 109.9 mW | 028, sign-off |

Release 2.0 is signed off: the closing run 028 built it in a clean
checkout of `25b8856`, with its GDS, DEF, netlists and SPEF byte for byte
those of run 027, and gave **SIGNOFF PASS** with 30 checks (lock, rebuilt,
size, placement, structure, design, grid, equivalence with the grade's
synthesized sources, bench, frozen, coverage, macros, rtl, parasitics,
electrical, slack, corners, crossings, LVS, routing, gate simulation,
power, DRC, mutants, IR drop, exceptions, constrained, clocks, SDC and
goals). At commit `ce6eedb`, which holds that run's record, `signoff run
signoff/pbuf_1200.toml --release` gave **SIGNOFF PASS** with the release
bars (run 029): 31 checks passed, the pending list was empty, and the record
check found every main figure equal to `runs/signoff.csv`.

Open in release 2.0, each written down in its run record:

- The core tree is 1.4 ps over release 1.2's 324.1 ps (planned, not a
  limit) after two attempts aimed at it, SLVT clock-port buffers and wide
  clock wires (runs 026 and 027).
- 47 port registers keep less than the planned 5 ps of hold at FF (1.7 ps
  at worst); their windows hold no more with the cells the ECO has (run 027).
- Scan shift is the largest class of hold buffers (2,812, 54.5%), because
  the chains are stitched by location before the trees exist, so 61% of
  the chains' hops join flops on different clock leaves. A trial on a
  scratch copy after the release (run 030) restitched the chains by leaf
  after the tree: scan-shift buffers fell to
  1,078 and all hold buffers from 5,161 to 4,046, but one port register
  then missed hold by 1.4 ps at FF, so the change is not in release 2.0.
  Release 2.1 makes it a step of the flow.
- The grade's bench meets `hclk` at only five phases of `core_clk` (eight at
  1.0625 GHz), since it starts both clocks at fixed times, and the
  throughput goal of 3.07 holds for 3.0717 only at the requirement's two
  decimals.
- From releases 1.0 to 1.2, unchanged: typical-only memory views, one
  extraction model, DRC on sampled windows, the sequence wrap outside the
  sign-off bench, mutant M7, and the write at a core reset checked for reads
  only.

## RTL freeze

The RTL is frozen at commit `1fb003e`, with `STAGE_ENTRIES` = 4. The outline
is frozen with it, from 5,791 um2 of synthesized cells (run 003) and 13,396
um2 of macros at 53% starting utilization and an aspect of 1.5: a core of
155.36 x 233.01 um (36,200 um2) inside a die of 159.68 x 237.33 um (37,896
um2). The frozen RTL synthesizes to 35,719 cells and 5,819 um2, a starting
utilization of 53.1%. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is listed here. The frozen RTL itself
stays as it is, so that make still rebuilds release 1.0. The release 1.1
changes are patches on it, described under Release 1.1, and release 1.2 makes
one change, also as a patch:

- Release 1.2 (`eco/1_2/1_rtl.patch`): the control port's loss-of-lock event
  register takes the aligner's loss AND `CONTROL.RX_ENABLE`, so `LOCK_LOSSES`
  counts, and `IRQ_STATUS.LOCK_LOST` is set by, a loss of lock only while
  `RX_ENABLE` is 1. Clearing `RX_ENABLE` still takes the block out of lock but
  is no longer counted. The reason is that software clears `RX_ENABLE` on
  purpose, to retrain the link for example, and a count that includes those
  disables is no measure of the link's health. The plan's section "Release
  1.2: loss-of-lock count, in metal alone" gives the design.

Release 2.0 is frozen at release 1.2's RTL, with no change. The plan moved
the channel port's hold into clock gates, because the ready path was thought
too long for 196.3 ps inside the block. The routed and extracted release 1.2
port meets 196.3 ps on every port register (runs 024 and 027), while the
clock-gated port did worse at the first clock-tree stage (run 023), so the
change was not made (specification, Release 2.0, RTL freeze). Release 2.1
keeps that RTL.

Release 2.2 changes the grade's RTL in one patch on the release 1.2 sources
(`grade_1200/1_rtl.patch`), for three faults that failing bench cases show
on release 2.1's RTL (run 040):

- `ahb_regs`: the `hclk` side's flag `request_clearing`, from an edge
  before the first clear of the request toggle to two edges after the last,
  crosses to the core through a two-flop synchronizer; the core follows the
  toggle, and answers ERROR, while it is in reset or sees the flag, and no
  access is launched while the flag is high. The reason is that the clear
  was decided on a lagging view of the core reset and could repeat the last
  write after a core reset.
- `ahb_regs`: a transfer is taken only while the `hclk` side's reset status
  is high, and the address registers load on the unqualified address phase.
  The reason is that a transfer at the first edge after a one-edge `hresetn`
  pulse was taken and then cut with a false OKAY.
- `dispatcher`: every core reset advances the epoch, which nothing clears,
  and the lanes' reset status no longer reaches the dispatcher. The reason
  is that a core reset with every lane in reset returned to an epoch that a
  read side could still hold.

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
sign-off of the placed design. For releases 1.1 and 1.2 it runs each
patched copy's model and script tests and its exceptions check, its bench
through `signoff`, and the early sign-off of its synthesized netlist. For the
1.2 GHz grade it runs the copy's model and script tests and its exceptions
check with the check's tests, the bench-copy check and its failing case, and
the grade's lock, design and bench through `signoff` at 833.333 ps. It also
runs in the grade's copy what it runs of release 1.0: synthesis and layout
through detailed placement with the placement and floorplan checks, their
failing cases on the grade's placement, the scan flush of the placed netlist
with its failing cases, and the equivalence of that netlist with the grade's
RTL. Then it runs the early sign-off of the grade's placed DEF with
`signoff/pbuf_1200.toml`. The grade's coverage and mutants run in `make
signoff`. In `make grade-equiv-placed-bad` the equivalence check must fail
on the placed netlist with `irq` inverted. It takes about 2 minutes and runs
outside CI, as release 1.0's equivalence step has no failing case there.

CI (`.ci/run`) runs `make -j 3 ci NUM_CORES=4`, so three steps run at a
time, with the two placements and their early sign-off runs listed first
because they take the longest. The placement takes 4 threads there. For the
grade it gave the same placed DEF, byte for byte, as at 8 threads, in about
the same time. Every sign-off and simulator step takes 4 threads, so three
steps take 12 of the machine's 15 cores. A synthesis takes 8 threads for
about half a minute, and CI runs one at a time, so the peak is 16 threads.
CI passed in 15 minutes 55 seconds this way, in a clean clone with the
grade's placement steps added to `c63cd51`, while a layout of the grade ran
on the same machine; the early sign-off of release 1.0, from 10.6 to 15.8
minutes, was the last step to end. At `e07fcca`, with the port reset and
supply-pin steps, it passed 27 steps in 23 minutes 32 seconds with an empty
HOME, at low priority beside a `make signoff` that held 8 to 14 threads. At
`25b8856`, the commit of the closing run, it passed the same 27 steps in 14
minutes 38 seconds, in a clean clone with an empty HOME, at low priority
beside the closing run's release 1.0 layout, which held 8 threads. At
`22af10f`, after release 2.0's records and the scan hop report, it passed
the same 27 steps in 17 minutes 18 seconds, alone on the machine, in a clean
clone with an empty HOME. At `f313fdb`, with the tests of the power split and
of the hold budget and margin checks, it passed 28 steps in 36 minutes 30
seconds with an empty HOME, at low priority beside the closing run 034, which
held 8 to 14 threads. At `7f9f419`, with the reorder's fixes, it passed the
same 28 steps in 16 minutes 9 seconds, in a clean clone with an empty HOME,
at low priority beside run 035's layout, which held 8 threads. At
`93e48e5`, with the floorplan check's new bad input, it passed the same 28
steps in 19 minutes 23 seconds, in a clean clone with an empty HOME, at low
priority beside the closing run 038; at `32fab43`, the release 2.1 commit,
in 28 minutes, beside the release run 039, which held 14 threads. At `42aa985`, with release 2.2 and the new step `grade-unit`, it passed
29 steps in 13 minutes 5 seconds, in a clean clone with an empty HOME, at
low priority beside the closing run 041's build of releases 1.0 to 1.2.

`make signoff` rebuilds everything to GDS, runs the project's own checks
(clock insertion and skew, Gray buses and synchronizers with the per-bus
report, SLVT share, utilization, the reset check, the scan flush, the pin
orders and the exceptions page), writes the hand-off views and then runs the
whole sign-off; then it runs the release 1.1 ECO on that layout, the same
checks of release 1.1 in the patched copy (with the spare cells' scan-flush
case and the check of the `[frozen]` table), its views and its whole
sign-off, and then the release 1.2 ECO on the 1.1 layout with its checks
(the scan flush and floorplan check taking the used spares from the ECO's
list of changes), views and sign-off. The 1.0 and 1.1 sign-offs run beside
the next release's build at 7 threads each, and the 1.2 sign-off starts when
the 1.1 one has ended, so that no two write the record at once, and runs at
14. Last, it builds the 1.2 GHz grade from its synthesis to GDS, its two ECO
rounds (the second on the sign-off's extraction and timing of the first),
views and own checks with the chain table and its failing cases and the
hold-buffer budget, compares its views with
`views_2_2/MANIFEST.sha256`, runs its whole sign-off at 14 threads once the
1.2 one has ended, and then writes the power split by group
(`reports/power_groups_2_2.txt`) and checks every end's hold margin. A
missed hold budget or margin is printed and listed, and the run goes on. It
runs outside CI and took 150 minutes in run 038 (143 in run 034, 133 in
run 028).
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
| `tb/`, `tests/` | the self-checking bench, the scan flush, reset check, sequence wrap and port reset benches, the tests of the model and the checks, test inputs |
| `model/` | the reference model in Python and the protocol models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout settings and scripts, the release 1.1 ECO stage and its patch logic (`flow/eco/`), the release 1.2 metal-only stage (`flow/eco_1_2/`), the grade's ECO stage, reports and pictures (`flow/grade/`), the scan procedures that the hooks and reports share (`flow/scan_procs.tcl`), the hand-off scripts, the floorplan and supply-pin checks, the own timing checks and report writers |
| `views/`, `views_1_1/`, `views_1_2/`, `views_2_0/`, `views_2_1/`, `views_2_2/`, `reports/` | committed hand-off views and pin orders of releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2, and the per-bus Gray reports, own checks' reports, port windows and power splits, each with its generator |
| `eco/` | the release 1.1 changes, as patches on the released sources, and the release 1.2 changes in `eco/1_2/`, as patches on the 1.1 sources |
| `grade_1200/` | the 1.2 GHz grade's changes, as patches on the release 1.2 sources: release 2.2's RTL, constraints, the bench and release 2.2's cases, the reference and order models, checks and flow settings and scripts (the patch of the layout make include is in `tools/grade_1200/`) |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1 and 1.2 and of the 1.2 GHz grade, the locked limits of both grades, the bump source points, the `[frozen]` tables of the ECOs and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, a record of each that decided something, and the sign-off record `signoff.csv` |
