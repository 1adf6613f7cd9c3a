Run 028: releases 1.0, 1.1, 1.2 and 2.0 from a clean checkout
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``25b8856``, with its results folder empty. It built release 1.0 from the RTL
to GDS with its own checks and views, release 1.1 and release 1.2 on it as
in run 020, and signed each off; then it built the 1.2 GHz grade from its
synthesis through placement, trees, routing, finishing and its ECO stage,
wrote its views, ran its own checks and signed it off with
``signoff/pbuf_1200.toml``. It took 132 minutes 46 seconds: 86 minutes to
the end of the 1.2 sign-off, 13 to build the grade to its views and own
checks, and 33 for the grade's sign-off at 14 threads. Every verdict was
SIGNOFF PASS:

::

   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco_1_2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS pbuf_1200: 30 passed; not applicable: antenna, levels, faults, record

Rebuilt layouts and views
-------------------------

The databases of 1.0, 1.1 and 1.2 came out with the checksums of runs 014,
016 and 020 (``8a1a211``, ``fbfce46`` and ``ca4bf6f``), and ``make
handoff-check`` passed on each release's views against ``views/``,
``views_1_1/`` and ``views_1_2/``. The grade's database is ``0609ff6``, and
its views passed ``make grade-handoff-check`` against ``views_2_0/``: the
GDS, DEF, netlists and SPEF are byte for byte those of run 027, and the
sign-off's ``rebuilt`` check found the abstract, both timing models and both
modes' constraints equal to the committed ones. The figures of run 027 are
therefore this run's too.

The grade's sign-off
--------------------

The grade's figures, which ``--record`` wrote into ``runs/signoff.csv``
beside those of 1.0 to 1.2 (which it rewrote equal):

::

   figures: bench_core_cycles_per_cell=3.07 synth_cells=35796 die_area_um2=37896 core_area_um2=36200
     cell_area_um2=7822.8 wire_length_um=4.3881e+05 power_mw=109.89 period_ns=0.83333
     setup_slack_ns=0.002413 hold_slack_ns=0.001666 timed_endpoints=54530 exceptions=33
     excepted_endpoints=708 max_delays_ns=0.7

================================ ================= ====================
Item                             Release 1.2       Release 2.0
================================ ================= ====================
Setup, func, SS / TT / FF (ps)   +43.9 / +117.2 /  +2.4 / +55.4 / +82.6
                                 +152.6
Hold, func, SS / TT / FF (ps)    +30.2 / +18.3 /   +16.1 / +7.2 / +1.7
                                 +5.9
Hold, shift, SS / TT / FF (ps)   +33.5 / +18.3 /   +30.6 / +19.5 / +12.0
                                 +1.8
Static IR drop, VDD / VSS        1.47% / 1.63%     1.61% / 1.80%
Power at the workload            99.7 mW           109.9 mW
Placed cells, cell area          48,760, 7,875 um2 47,929, 7,823 um2
Utilization                      59.2%             59.1%
Lines, branches                  100%, 97.9%       100%, 97.9%
Mutants, control mutants         90%, 90%          90%, 90%
Frozen items                     16 of 16          4 of 4
Router violations, DRC markers   0, 0              0, 0
beyond a stock block's
================================ ================= ====================

The placed cells are the sign-off's count, which leaves out taps, fill,
decaps and the 13 macros. The flow's own count of the same layout, 47,942
instances and 7,992 um2, takes in the macros and the taps' 169 um2; the
runs table gave those for run 027 and now gives the sign-off's.

The grade's own checks passed 198 of 198, with the reset check, the scan
flush of all 17 chains and its failing cases at chain 9, the floorplan and
scan check, the pin orders (1,759 pins), the exceptions page and the supply
pins (58 shapes equal to release 1.2's abstract). ``reports/own_checks_2_0.txt``
and ``views_2_0/gray_buses.rst`` are this run's reports; they differ from
run 027's only in the header's checkout and folder.

CI
--

``.ci/run`` ran in another clean clone of ``25b8856`` with an empty HOME, at
low priority, while this run laid out release 1.0. It passed 27 steps in 14
minutes 38 seconds.

Not checked or open
-------------------

- What stays open from releases 1.0 to 1.2 and from run 027 is unchanged:
  the core tree 1.4 ps over release 1.2's planned 324.1 ps, 47 port
  registers under the planned 5 ps of hold at FF, scan shift as the largest
  class of hold buffers, the grade bench's five ``hclk`` phases, and the
  carry-overs of 1.0 to 1.2.
