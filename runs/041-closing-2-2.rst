Run 041: closing run of release 2.2
===================================

In a fresh clone of commit ``42aa985``, with its results folder empty, ``make
build-1-2`` rebuilt releases 1.0 to 1.2 from 00:21 to 00:41, and ``make
signoff-2-2 SIGNOFF_FLAGS=--record`` then built release 2.2 from synthesis
to its views, own checks, chain table and hold budget, and ran its whole
sign-off at 14 threads, to 01:26 (65 minutes in all, the first 13 beside a
CI run at low priority):

::

   SIGNOFF PASS pbuf_1200: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_core_cycles_per_cell=3.07 synth_cells=35914 die_area_um2=37896 core_area_um2=36200
            cell_area_um2=7702.6 wire_length_um=4.4017e+05 power_mw=109.87 period_ns=0.83333
            setup_slack_ns=0.002913 hold_slack_ns=0.000488 timed_endpoints=54542 exceptions=35
            excepted_endpoints=718 max_delays_ns=0.7

The hand-off views of releases 1.0, 1.1 and 1.2 came out with the checksums
of ``views/``, ``views_1_1/`` and ``views_1_2/``, and ``make
grade-handoff-check`` passed against ``views_2_2/MANIFEST.sha256``
(``pbuf.odb`` 160ca75a), so release 2.2's layout and views are byte for byte
those of run 040, committed at ``42aa985``. The first ECO round again
placed 318 delay cells, and the second took 2 out and placed 4. The
sign-offs of releases 1.0 to 1.2 were not run again: their configurations,
sources and patches are those that run 038 signed off.

================================= ===================== ======================
Figure                            Release 2.1 (run 038) Release 2.2 (this run)
================================= ===================== ======================
Setup, worst (func SS)            +0.45 ps              +2.91 ps
Hold, worst (func FF)             +0.70 ps              +0.49 ps
Ends under 5 ps of hold           9 (all func FF)       100 (all func FF)
Hold buffers; scan shift          4,003; 1,058          3,686; 916
Power at the workload             109.876 mW            109.866 mW
Placed cells, cell area           46,635, 7,720.1 um2   46,604, 7,702.6 um2
``core_clk`` insertion, skew      325.0, 61.0 ps        324.3, 61.2 ps
Lane clocks, worst                153.9, 37.8 ps        147.7, 32.5 ps
Gray delay, spread (SS)           584.1, 174.4 ps       578.1, 140.2 ps
First-stage slack (SS)            557.5 ps              500.1 ps
Reset stage 3, worst (SS)         not measured          636.4 ps (core)
SLVT share                        2.8%                  3.7%
Utilization (placed)              58.8%                 58.7%
IR drop, VDD and VSS              1.61%, 1.80%          1.62%, 1.80%
Lines, branches                   --                    100%, 98.2%
Mutants, control mutants          --                    90%, 85%
================================= ===================== ======================

After the sign-off, ``make grade-power-groups`` split the 109.866 mW
(``reports/power_groups_2_2.txt``), and ``make grade-hold-margin`` failed,
as listed: 100 ends at func FF keep 0.5 to 5.0 ps
(``u_slice[3].u_unit.queue_count[1]`` at 0.5 ps, 95 ``ch_data`` registers of
channel 3). The own checks passed 209 of 209 (``reports/own_checks_2_2.txt``)
with the scan flush of all 17 chains, the reset check, the floorplan and
scan check, the pin orders, the exceptions page for release 2.2 and the 58
supply-pin shapes. ``make grade-chain-table-bad`` failed the cut and the
forked copy as it should. ``reports/own_checks_2_2.txt`` and
``views_2_2/gray_buses.rst`` are this run's.

The crossing check lists one crossing as not verified, by its scheme:
``hresetn`` through the ``hclk`` side's reset status into the control port's
transfer decode (``other``, with its reason in ``signoff/pbuf_1200.toml``).
The whole sign-off of run 040's layout before that entry had failed
crossings on these four paths alone, and ``--only crossings`` passed with it.

Mutants 2, 12, 18, 100, 106 and 111 survive. The first five are the
mutants M1, M2, M7, M5 and M6 of the design review under the numbers of
this draw. Mutant 111, lane 5's flush end not loaded at an overflow, has no
case in the bench (README, Release 2.2).

CI (``.ci/run``) passed 29 steps in 13 minutes 5 seconds at ``42aa985``, in
a clean clone with an empty HOME, at low priority beside this run's
release 1.0 to 1.2 build.
