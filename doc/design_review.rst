Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through the plan later. Each finding
below gives the failing case, its severity, the fix in the plan, and the bench
run or flow run that covers it. Bench runs are named by their plusargs in
``design.json``, and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``chS_ready`` low for one cycle while a beat is shown: with ready only registered, the beat is lost or taken twice. The in-block budget is 301 ps, not 329, and a two-beat queue gives 0.33 cells a cycle.
     - serious
     - ``chS_ready`` drives the port registers' load enable directly; three beats of output buffering; drain reads counted against the queue
     - ``test=random_ready``; ``test=stall`` (a full slice drains at one beat a cycle); placed timing of the ready input, run 006
   * - R2
     - One lane in reset for 1 us: the other buffers fill, and the late marker merges lanes about 60 words apart.
     - serious
     - The aligner gives up when the first held lane has 28 words waiting; a full buffer drops lock
     - ``test=marker_loss`` (markers withheld, a lane held in reset past 64 words); ``test=lane_reset``
   * - R3
     - AHB toggles cleared by different resets: a stale toggle repeats a write, a pending write is lost, or ``hresetn`` clears data the core is sampling.
     - serious
     - Request toggle kept through ``hresetn``; toggles cleared only at power-up; acknowledge loaded from the synchronized request during a core reset; ERROR while the core is in reset
     - ``test=core_reset`` (write pending at the reset, idle reset then read-back); ``test=ahb_reset``
   * - R4
     - A lane reset clears the Gray write pointer while the core tracks it, so the core sees 78 stale words.
     - serious
     - A lone lane reset freezes the write pointer; the core reloads its read pointers from the synchronized pointer
     - ``test=lane_reset`` (each lane reset at write pointer 126 or 127, and a core reset at 126)
   * - R5
     - A core reset restarts numbering at 0 while the read side still waits for *n*.
     - serious
     - Numbers run 1 to 2^32-1 and wrap to 1; 0 only after a clearing pass; an epoch in every header (see S2)
     - ``test=core_reset``; ``make sequence-wrap`` (numbers 2^32-2, 2^32-1, 1, 2 at the channel ports, before and after a core reset); the order model (``make model``) at 3-bit numbers with wrap and restart
   * - R6
     - Floorplan widths do not add up: rows under 14 um beside macros get no taps.
     - serious
     - Floorplan re-derived west to east with every row region at least 14 um
     - Run 006: floorplan check (narrowest row region 17.98 um) and the early sign-off tap rule
   * - R7
     - The throughput goal has 0.01% of margin; 1 ps precision loses the +100 ppm.
     - serious
     - 1 fs bench precision; figure from at least 10,000 cells between markers, zero drops checked
     - ``test=workload`` (2.719729, printed as 2.72)
   * - R8
     - Core tree skew and insertion: macros clocked 150 ps before flops; about 390 ps of insertion.
     - serious
     - LVT buffers, M5 wiring estimate, trunk to the middle, macro clock pins attached to leaves
     - Clock tree run and the insertion and skew report (not run yet)
   * - R9
     - The shipped fakeram models OR each write into the old word.
     - minor
     - Own models of all three macros, declared as the macros' models
     - ``test=skew`` (cell for cell against the reference model); ``test=workload`` (table entries rewritten with non-zero numbers, slice rings wrap)
   * - R10
     - ``STAGE_ENTRIES`` costs more per step than planned.
     - minor
     - Outline frozen with the value chosen at trial synthesis
     - Run 001 (cell counts at 1 to 4 entries)
   * - R11
     - Lane input hold: a 350 ps lane tree misses hold on 520 inputs.
     - minor
     - Lane trees of about 150 ps, hold cells in the lane strip
     - Sign-off hold at SS, TT and FF (lane trees 132 to 143 ps at SS, lane hold +11.5 ps at FF, run 013)
   * - R12
     - Static IR drop near 3% in the west.
     - minor
     - M8 and M9 straps of 1.6 um every 5.4 um over the whole block, and an M5 pair every 1.08 um over the register-file column (the drop was 7.43% with sparse straps, run 012)
     - Sign-off IR drop with one source point on each M9 strap under each bump: 1.47% on VDD and 1.63% on VSS, worst at the register files (run 013)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lanes at +100 and -100 ppm: the fast lane's buffer fills, the write side refuses words, and the core keeps lock and merges words of different positions.
     - serious
     - Each refused word flips an overflow toggle that crosses to the core and drops lock; after an overflow a lane does not hold at a marker written before the refused word
     - ``test=marker_loss`` (each lane in turn fills alone while the other seven pause; lock drops, no misaligned cell, relock, overflow counts)
   * - S2
     - After a core reset, cell 0 waits in a stalled slice while cell 5 of the same queue passes, and the read side takes the new 5 for the old.
     - serious
     - An 8-bit epoch in every header, advanced by each core reset; the read side restarts on a new epoch
     - ``test=core_reset`` (cell 0 of each queue held on a stalled channel); the order model, whose variant without epoch fails with this case
   * - S3
     - ``hresetn`` for one cycle after read A: the request toggle is reloaded from a stale acknowledge, A is repeated, and a later read B completes with A's data.
     - serious
     - The request toggle is kept through ``hresetn``, and no access starts until the acknowledge equals it
     - ``test=ahb_reset`` (one-cycle and minimum-length ``hresetn`` after a read request, then a read of another register)
   * - S4
     - A reset falling near a clock edge reaches part of a pointer's bits before the edge and part after it.
     - serious
     - Each reset passes two more ordinary flip-flops after its synchronizer, and only that output drives synchronous resets and holds
     - ``test=lane_reset`` and ``test=core_reset`` (resets asserted at a random offset, half of them near an edge)
   * - S5
     - A held cell placed in the next cell's cycle 3 and that cell placed in its cycle 4 meet on the slices' shared input.
     - serious
     - A cell is dropped if a cell is held when its cycle 3 starts
     - The dispatcher model, whose variant with the test at cycle 4 fails; ``test=stall``

The review also found the elastic-buffer depth, the dispatcher rate, the queue
table's read after write, the 10-cycle limit, the data widths, the macro pin
access and the 470 ps synchronizer slack sound.

Review of the release 1.1 plan
------------------------------

The plan's release 1.1 section (interrupt and spare cells) was reviewed in the
same way before its work started. Each finding names the test or run that
covers it. Run 016 is the ``make signoff`` that built both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``[frozen]`` fails on every ECO run: the new decode replaces gates of the control port, the new flip-flops load existing clock leaves, and a kept clock tree includes its sinks.
     - serious
     - The ECO stage writes its changes, and the configuration's ``[frozen]`` table is written from them: it keeps placement, pins, pin order, outline and the clock tree, and lists under ``except`` the new flip-flops on the loaded leaves, the new port and its neighbour. The patch keeps the 1.0 logic in front of the changed registers, so it removes no cell.
     - The ECO configuration's whole run in run 016, ``frozen`` passing, with cells added, removed, resized and moved and nets rerouted in its record; ``make eco-frozen-check``
   * - E2
     - ``irq`` is unconstrained in both modes, since both modes' constraints list the AHB and functional outputs by name.
     - serious
     - The constraint patch adds ``irq`` to both output lists and gives the interrupt crossing and the page bit their exceptions, each with a reason.
     - ``make eco-early`` in CI (``constrained``, ``sdc``); the ECO's whole run in both modes
   * - E3
     - The spare flip-flops fail the scan flush and the floorplan check, which allow only the reset synchronizers off the chains.
     - serious
     - Both exempt ``spare_*`` by name, each with its reason, and both fail on a spare whose output drives a net. Sign-off's structure check passed the spares with no entry, so its allow list has none.
     - ``make eco-checks``: the scan flush and ``scan-flush-spare-bad``, and the floorplan check on the ECO's DEF with its test ``test_spare_that_drives_a_net_fails``
   * - E4
     - A lone core reset clears status and enable, so later drops and lock losses never raise ``irq``.
     - serious
     - The core reset sets ``CORE_RESET`` and its enable, so ``irq`` rises after every core reset until software clears the bit.
     - ``test=core_reset`` (``irq`` rises within its bound, the other enables read 0); ``test=ahb_reset`` (``hresetn`` alone keeps the core's status)
   * - E5
     - 1.0 and 1.1 share one set of committed views and pin orders, so whichever release does not match ``views/`` fails.
     - serious
     - The 1.1 views and pin orders are committed in ``views_1_1``, written from the ECO's database, and the ECO configuration and its pin-order check point there.
     - ``rebuilt`` and the pin-order checks of both releases in run 016
   * - E6
     - The start database was to be rebuilt from the tag ``v1.0``, which needs history and fails on a shallow clone or an export.
     - minor
     - The 1.0 RTL and scripts stay in the tree, and the 1.1 changes are patches in ``eco/`` applied to a copy.
     - ``make signoff`` from a clean checkout building both, run 016
   * - E7
     - New sinks on existing leaves move the latency of the flip-flops already there, and hold was to be repaired on the touched nets alone.
     - minor
     - Hold is judged on the whole design after the ECO's routing and extraction, and a delay cell goes in at every miss; the 1.0 cells stay where they are.
     - The ECO's whole run in run 016, hold at FF in both modes
   * - E8
     - Two outcomes were unstated: a counter write and its event in one cycle, and ``LOCK_LOST`` raised by clearing ``RX_ENABLE`` while locked.
     - minor
     - Both are stated in the interface's table of meeting requests.
     - ``test=registers`` (a lane reset stepped one core cycle at a time across a ``LOCK_LOSSES`` write and across a clearing write); ``test=registers`` and ``test=core_reset`` (``RX_ENABLE`` cleared while locked)

Review of the release 1.2 plan
------------------------------

The plan's release 1.2 section (loss-of-lock count, in metal alone) was
reviewed in the same way before its work started, with the released sources
as well, and three faults were shown. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A NAND2 and an inverter, as first planned, give the opposite rule. Every flip-flop is a scan flip-flop with only an inverted output, so the ``RX_ENABLE`` register offers NOT ``RX_ENABLE``, and the net on the event register's D carries the loss in true polarity. A link loss with ``RX_ENABLE`` at 1 then gives 0 and is not counted, and clearing ``RX_ENABLE`` while locked gives 1 and is counted. No arrangement of one NAND2 and one inverter forms the loss AND NOT QN.
     - serious
     - An inverter on the loss net and a NOR2 of its output and the ``RX_ENABLE`` register's QN, which gives the loss AND ``RX_ENABLE`` at the event register's D. The plan gives the polarity of each net.
     - ``equiv`` of the 1.2 sign-off configuration (the layout against the synthesized 1.2 RTL); the 1.2 bench on the layout's netlist in the sign-off's gate simulation (run 020)
   * - L2
     - The 1.1 bench, model and interface state the old rule. ``test=lane_reset`` and ``test=marker_loss`` clear ``CONTROL`` while locked and expect a count, ``test=core_reset`` and ``test=registers`` expect ``LOCK_LOST`` and a count from it, and the model and its tests count it. The 1.2 bench fails, and if those checks were only removed, nothing would observe the new rule and the mutant that drops the gate would survive.
     - serious
     - The 1.2 patches bring bench, model and interface to the new rule. The interrupt checks raise ``LOCK_LOST`` with a lane reset, and a lane reset is stepped across the write that clears ``RX_ENABLE``, with the outcome stated in the Interface page (Where requests meet). The mutant that drops the gate must be killed.
     - The 1.2 bench runs through sign-off; the model's tests (``make eco12-unit``); the mutant score; the sign-off's fault ``lock_gate_dropped``, which drops the gate (the sign-off draws no mutant there) and which the bench fails (runs 018 and 020)
   * - L3
     - Patches for 1.2 placed in ``eco/`` would also be applied to the 1.1 copy, since the 1.1 rule applies ``eco/*.patch``. The 1.1 copy would then hold the 1.2 RTL and bench, and the 1.1 configuration's equivalence and bench would fail on the released 1.1 layout.
     - serious
     - The 1.2 patches are in ``eco/1_2/`` and are applied to a copy of the patched 1.1 tree in ``build/eco_1_2``, with synthesis, layout and sign-off folders of its own. The released 1.1 scripts stay as they are.
     - One ``make signoff`` from a clean checkout that signs off 1.0, 1.1 and 1.2 (run 020)

The review also found sound the timing of a ``CONTROL`` write into the core,
which gives a definite outcome for a link cause in any cycle, both resets, the
counter and the status bit reading one register, the scan multiplexer inside
the scan flip-flop, the reach of the spare groups (15.1 um), the kinds that
``[frozen]`` keeps and the register names that ``equiv`` matches. ASAP7 has
no antenna rules. The slack of the lengthened loss path could not be worked
out from the plan and the sources, so it was not checked and is left to the
whole-design timing of the 1.2 run.

Review of the release 2.0 plan
------------------------------

The plan's release 2.0 section (1.2 GHz speed grade) was reviewed in the same
way before its work started, with the grade's locked limits and bench and the
released sources and run records. Four serious and four minor faults were
shown, and the plan and the grade's limits were changed for each. The IDs S1
to S8 are this section's own; the second review's S rows are other findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grade cannot pass with the release 1.2 bench. Sign-off runs every bench run at the period of the design description's first clock, and at 833.333 ps the workload measures 2.55974 / 0.833333 = 3.0717 core cycles per cell against an expectation fixed at 2.7197 +- 0.004, so bench, gate simulation and mutants fail. Run at 941.176 ps instead, the power check, which runs the workload at the constraints' period within 1%, fails, and the drop with it.
     - serious
     - The grade's goal is at most 3.07 core cycles per cell. One grade patch of the bench derives the expectation from the run's periods and changes nothing else; it is locked once written. The grade's bench runs at 833.333 ps (specification, Release 2.0, Throughput).
     - Every run of the grade's bench at 833.333 ps and at 941.176 ps, and the patch with the expectation left at 2.7197 failing the workload at 833.333 ps (run 022); ``signoff run signoff/pbuf_1200.toml --only lock,design,bench,coverage,mutants`` (run 022). The sign-off's ``power`` and ``goals`` on the grade come with its first whole sign-off, not yet run.
   * - S2
     - The planned port change is the release 1.0 RTL already: the slice forms every next state from registers, so ``chS_ready`` only selects, but at 263 pins (256 data registers, tag, valid, two indices, two count bits and the transfer register), and that leg measured 250 ps (run 013) and 283 ps (run 010) against 196 ps. A fourth queue beat adds about 650 um2 to the output strip and buys nothing.
     - serious
     - The port's data registers go behind clock gates enabled by ``chS_ready`` OR NOT valid, loading a next beat formed from registers alone, so live ready reaches about a dozen pins; the queue keeps three beats; the path is budgeted before placement (specification, Release 2.0, Channel port at 196 ps).
     - The ready path of the release 1.2 RTL at the grade's first placement and clock trees (run 022), and of the clock-gated port tried in a scratch copy (run 023). S9 superseded the fix: the routed release 1.2 port meets 196.3 ps, so no RTL patch was made and the grade's RTL is release 1.2's.
   * - S3
     - The drop-in's supply pins are not judged: the sign-off's ``[frozen]`` pin comparison skips power and ground terminals, so a grid that moves the M9 straps of the 1.2 abstract still passes, and the chip's bumps would miss them.
     - serious
     - A check of the project's own compares the grade's LEF supply shapes with release 1.2's, and the drop-in is claimed on it and on ``[frozen]`` (ports, pins, pin order, outline).
     - ``make supply-pins`` on the grade's abstract: 58 shapes equal to release 1.2's (run 027); ``make supply-pins-bad`` sees it fail on a copy of the 1.2 abstract with one VDD strap moved 0.54 um, and its tests run in CI.
   * - S4
     - The lock does not reach the bench that the grade's sign-off runs. That bench is in the grade's build copy, named by the copy's design description, and the lock compares only committed files, so a grade patch that edits the copy's bench or drops a run passes the lock.
     - serious
     - A make step in CI fails unless the copy's bench and data, and the list of runs in its design description, are exactly the locked files with the grade's bench patch and the runs of release 1.2.
     - ``make grade-bench-check`` in CI, and ``make grade-bench-check-bad``, which sees it fail on a copy without the ``test=stall`` run (run 022).
   * - S5
     - The grade's limits kept the macro power of 1.0625 GHz, which at 1.2 GHz is easier than the requirement.
     - minor
     - The grade's locked limits scale the macro power by 1.2 / 1.0625 (5.65, 1.69 and 1.13 mW).
     - The sign-off's ``power`` and ``ir`` on the grade, in its whole sign-off (closing run).
   * - S6
     - The plan claimed 5 ps of hold at sign-off from a 3.6 ps extraction gap, but the 1.2 ECO stage saw 5.3 and 5.9 ps, and the grade uses the flow, not that stage.
     - minor
     - The repair margin is set from the gap measured on the grade's own first routed layout (specification, Release 2.0, Implementation rules).
     - Run 024: off the ready ports the sign-off read hold up to 3.3 ps below the flow, so the margin is 9 ps; on them 1.3 ps or more above it. At sign-off (run 027) every hold end off the ready ports keeps 5 ps or more, shift hold at FF +12.0 ps; 47 of 1,052 port registers keep 1.7 to 5 ps, which their windows hold at most.
   * - S7
     - A core tree of 300 ps had no basis: every tree of run 013 estimated at least 314.5 ps.
     - minor
     - The tree is kept no longer than release 1.2's 324.1 ps.
     - The own checks' insertion and skew on the routed grade: 326.1 ps (run 024), 325.7 ps with the SLVT clock-port buffers (run 026), 325.5 ps with wide clock wires (run 027), skew 61.0 ps. The limit of 350 ps is met; 324.1 ps is not yet, and stays open.
   * - S8
     - The release 1.0 section allowed two flight registers and the grade's three, which with cycles 0 to 7 makes 11; no test measures the latency, and a register inside the queue table's read and write-back loop would break the next read seeing the write.
     - minor
     - Two at most, never inside that loop, and a test of the latency where one is added (specification, Pipeline and Release 2.0).
     - That test, where the grade adds a flight register. The grade adds none (runs 022 to 027).

The review also found sound the arithmetic of the budget table, the locked
periods, uncertainties and port budgets, and the three-beat queue under ready
toggling.

The plan was read again after the grade's first placement and the trial of
the clock-gated port (runs 022 and 023). No new reviewer took part, since the
change keeps the reviewed release 1.2 architecture. Three serious and one
minor fault were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S9
     - S2's premise that no placement closes the ready path fails at the clock-tree stage: the release 1.2 RTL took 181 to 184 ps inside the block (+11.9 ps), while the gated port missed by 6.5 ps at a gate enable, since the gates' clock leads the mean arrival by about 95 ps and their setup is about 42 ps.
     - serious
     - The grade is routed on the release 1.2 RTL first, and the port's RTL changes only if the routed, extracted ready paths miss 196.3 ps after what the layout can do; the RTL freeze is declared once this is decided (specification, Release 2.0, RTL freeze).
     - The routed grade's ready paths at sign-off with the release 1.2 RTL: setup +3.3 ps at worst before the ECO (run 024) and +2.4 ps after it (run 027), so the RTL is frozen at release 1.2's.
   * - S10
     - The ready inputs are squeezed from below: with a minimum input delay of 0 ps from the mean arrival, a port register whose clock comes late needs a ready path longer than its lateness, and the repair stopped at -20.0 ps of hold with +11.9 ps of setup left.
     - serious
     - Each port register's window (shortest and longest ready path against its clock's lateness) is recorded, and the layout holds it: strong clock-port buffers, then an ECO that lengthens the short paths while setup keeps its floor.
     - ``make grade-port-window`` before and after (runs 024 and 027), and hold and setup of every port register at sign-off: -7.6 ps of hold on 6 port registers before, +1.7 ps at worst after.
   * - S11
     - The locked bench does not check ``chS_tag`` at a core reset edge while a beat is held, so a tag behind the port's gates passes every run.
     - serious
     - A bench of its own drives one released slice through held beats and core resets and checks ``chS_valid``, ``chS_tag`` and ``chS_data`` at the reset edge of a held first and second half.
     - ``make port-reset`` in CI, and ``make port-reset-bad``, which sees it fail on a slice with the tag behind a clock gate, at the reset edge of a held second half alone.
   * - S12
     - The grade's own scan-flush and reset-check benches and the sequence-wrap run still used 941.176 ps.
     - minor
     - They read the core period from the grade's constraints, and make stops before any simulation when the period line is missing, repeated or not a number.
     - The grade's own checks at 833.333 ps (run 027) and ``make period-check-bad`` in the grade's copy.

Mutants
-------

Six mutants of the sign-off mutant run survived the 1.0 bench, and one more
of the release 1.1 logic survived the 1.1 bench (M7). Two are answered by
checks added for them, M4 in the bench and M6 in the reset check, which the
mutant run does not count. The other four change nothing that a zero-delay
simulation can observe, so no test can tell them from the design. Mutants are
named by their number in the mutant run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Mutant 2: in slice 3, staging entry 2 is also loaded whenever entry 3 is written (bit 0 of the write index stuck at 0 in the enable of entry 2's clock gate).
     - none
     - None, the mutant is equivalent. Every cycle in which staging holds a half writes it to the memory, so staging never holds more than one half. Entry 2 is read in the cycle in which entry 3 is loaded, and the extra load lands after that read.
     - No run can catch it.
   * - M2
     - Mutant 11: lane 0's register file writes on the falling edge of ``rx_clk[0]``.
     - none in simulation
     - None, the mutant is equivalent in zero-delay simulation. Enable, address and data come from rising-edge registers, so the falling edge writes the same word to the same entry half a cycle early. That entry's old word has already left, and the write pointer that lets the core read the new word moves only at the next rising edge.
     - Timing sign-off of the register files' write pins, where the inverted clock would leave half a lane cycle for the write.
   * - M3
     - Mutant 30: the spread bound of the slice choice is 20 cells instead of 16.
     - none
     - None, the mutant is equivalent. With four staging entries ``can_take`` never falls, so the least-occupied slice is eligible unless every slice is full. A slice 16 cells above another is never the least occupied, so the bound never changes a choice, whatever its value (specification, Slice choice).
     - ``test=stall`` (each choice seen on ``fillS``) and the dispatcher model.
   * - M4
     - Mutant 97: ``hrdata`` is loaded from the core's held response in every cycle outside a transfer, so after ``hresetn`` it shows the last read value again without a transfer.
     - minor
     - The bench checks that ``hrdata`` changes only in the last cycle of a transfer that completes OKAY, or to 0 while ``hresetn`` acts (Interface, Control port).
     - ``test=ahb_reset``
   * - M5
     - Mutant 100: the core copies the AHB register index in every cycle except the one in which it first sees the request.
     - none in simulation
     - None, the mutant is equivalent in zero-delay simulation. The index is held in ``hclk`` registers from the request toggle to the acknowledge, so the copies made before the synchronized toggle arrives already hold the new index. The copy loses the qualification of the crossing and can sample the index while it changes, which only metastability would show.
     - No run can catch it. The qualified scheme of this crossing is judged on the netlist by the crossing check of sign-off.
   * - M6
     - Mutant 107: lane 2's overflow toggle is cleared by a lone core reset instead of at power-up.
     - minor
     - In two states only the toggle's flips count, and the flip from the extra clear reaches the core while its read pointers are reloaded, which masks overflow events. Without the clear at power-up the toggle stays unknown in four states, and so does the lane's overflow count. The reset check now reads every register after reset.
     - ``make reset-check``. The mutant run simulates in two states and cannot catch it.
   * - M7
     - Mutant 18 of release 1.1: ``irq_pending`` is not set by the core reset, so after a lone core reset it takes ``CORE_RESET`` and its enable one core cycle later.
     - none
     - None. ``irq`` then rises one core cycle later than in the design, which is still inside the bound of 4 core cycles and 3 ``hclk`` cycles after ``core_rst_n`` falls, so no check of the specification can tell the two apart.
     - The bound is checked by ``test=core_reset`` of release 1.1.

Open points
-----------

- The requirement that the slices stay within 16 cells of each other holds
  only while every channel drains. A stalled channel keeps its slice's cells,
  and the spread can then reach 128 (dispatcher model). The choice rule still
  sends every cell to a least-occupied slice.
- S4 is covered in simulation only as far as a reset edge near a clock edge can
  be placed there. The two added stages are what keeps the hazard out of the
  netlist, and the crossing check of sign-off judges their structure.
- The sequence wrap from 2^32-1 to 1 runs in ``make sequence-wrap``, outside
  the sign-off bench, because its queue table is preloaded through a module
  bound into the memory model, and the sign-off bench may not reach inside the
  design. The mutant run therefore does not count it.
