Run 039: release 2.1
====================

``signoff run signoff/pbuf_1200.toml -D grade=build/grade_1200 --release -j
14 --out build/signoff_release_2_1`` ran at commit ``32fab43`` (the release
2.1 commit), the commit that holds run 038's sign-off record, on the layout
and views that run 038 built in its clean checkout of ``b21d1ee``. Between
the two commits only records, reports and documents changed, and the
hold-class report script (``flow/grade/hold_classes.tcl``), which no layout
stage runs. With the release bars the verdict was SIGNOFF PASS: 31 checks
passed, the pending list was empty, and the record check found every main
figure of release 2.1 equal to ``runs/signoff.csv``. It took 31 minutes on 14
threads, beside a CI run at low priority.

::

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbuf_1200: 31 passed; not applicable: antenna, levels, faults

The figures are run 038's: setup +0.45 ps (func, SS), hold +0.70 ps (func,
FF), shift hold +12.5 ps at FF, static IR drop 1.61% on VDD and 1.80% on
VSS, 109.876 mW at the workload, 46,635 placed cells and 7,720.1 um2 of cell
area. The CI run beside it, from a clean clone of ``32fab43`` with an empty
HOME, passed its 28 steps in 28 minutes; the run before, beside the closing
run at ``93e48e5``, took 19 minutes 23 seconds.
