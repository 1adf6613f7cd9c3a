Run 038: closing run of releases 1.0 to 1.2 and 2.1
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``b21d1ee``, with its results folder empty, from 22:50 to 01:20 (150
minutes, the first 19 of them beside a CI run at low priority). Every
release was rebuilt and signed off:

::

   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco_1_2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS pbuf_1200: 30 passed; not applicable: antenna, levels, faults, record

Releases 1.0 to 1.2 gave the figures of ``runs/signoff.csv`` unchanged. The
grade was rebuilt as run 037 built it: the first ECO round, the second on
the sign-off's timing of ``7_eco`` (its ``--only parasitics,slack`` run
fails ``slack`` there, as it should before the round), 10 delay cells and
the power step's 3,196 flavour changes, and ``make grade-handoff-check``
passed against ``views_2_1/MANIFEST.sha256`` (``pbuf.odb`` 24d335b2), so
the views are byte for byte those committed at ``b21d1ee``.

Release 2.1's sign-off
----------------------

::

   figures: setup_slack_ns=0.00045 hold_slack_ns=0.000703 power_mw=109.876 cell_area_um2=7720.08
   goals: bench_core_cycles_per_cell 3.07 (at most 3.07), die_area_um2 37896 (at most 37900),
          cell_area_um2 7720.1 (at most 7750), power_mw 109.88 (at most 109.89)
   ir: drop/VDD 1.614 %, drop/VSS 1.7993 % (at most 3)

================================= =================== ======================
Figure                            Release 2.0 (run 028) Release 2.1 (this run)
================================= =================== ======================
Setup, worst (func SS)            +2.4 ps             +0.45 ps
Hold, worst (func FF)             +1.7 ps             +0.70 ps
Ends under 5 ps of hold           47                  9 (all func FF)
Hold buffers; scan shift          5,161; 2,812        4,003; 1,058
Power at the workload             109.894 mW          109.876 mW
Placed cells, cell area           47,929, 7,822.8     46,635, 7,720.1 um2
``core_clk`` insertion, skew      325.5, 61.0 ps      325.0, 61.0 ps
Lane clocks, worst                153.1, 37.2 ps      153.9, 37.8 ps
Gray delay, spread (SS)           562.5, 171.8 ps     584.1, 174.4 ps
First-stage slack (SS)            585.4 ps            557.5 ps
SLVT share                        5.1%                2.8%
Utilization (placed)              59.1%               58.8%
IR drop, VDD and VSS              1.61%, 1.80%        1.61%, 1.80%
================================= =================== ======================

After the sign-off, ``make grade-power-groups`` split the 109.876 mW
(``reports/power_groups_2_1.txt``), the own checks passed 198 of 198
(``reports/own_checks_2_1.txt``), with the scan flush of all 17 chains and
the floorplan and scan check, ``make grade-chain-table`` gave the chains of
the integration notes unchanged and ``make grade-chain-table-bad`` failed
both damaged copies as it should. ``make grade-hold-budget`` passed (4,003 of
at most 4,100, scan shift 1,058 under functional's 1,674), and ``make
grade-hold-margin`` failed, as listed: 9 ends at func FF keep 0.7 to 5.0 ps
(``u_slice[3].u_unit.cell_out`` at 0.7 ps; queue registers and ``ch_data``
registers of channels 3 and 1), and no end of any other mode or corner is
under 5 ps.

The first-stage slack fell from run 035's 584.9 ps to 557.5 ps, on the path
from ``u_core_rst.reset_stage2`` to ``reset_stage3``: the power step times
the sign-off's constraints, which give that path a whole core period, so it
slowed cells on the reset's fan-out; the own check's limit is 416.7 ps.

``make grade-port-window GRADE_WINDOW_SIGNOFF=build/signoff/pbuf_1200``
then timed every port register's window on this run's sign-off, one corner
a session (``reports/port_window_2_1.txt``, in place of run 035's): as in
run 035, one end, ``u_slice[3].u_unit.cell_out``, has a window sum under 5
ps (3.4 ps: setup +5.8 ps, hold +0.7 ps).

The record's commit adds ``runs/signoff.csv`` with release 2.1's figures,
``reports/own_checks_2_1.txt``, ``reports/power_groups_2_1.txt``,
``reports/port_window_2_1.txt`` and ``views_2_1/gray_buses.rst`` from this
run. The reports of releases 1.0 to
1.2, which the run wrote again with the same figures and new paths, stay as
committed.
