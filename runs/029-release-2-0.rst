Run 029: release 2.0
====================

``signoff run signoff/pbuf_1200.toml -D grade=build/grade_1200 --release``
ran at commit ``ce6eedb`` (the release 2.0 commit), the commit that holds run
028's sign-off record, on the layout and views that run 028 built in its
clean checkout. Only records, reports and documents changed between
``25b8856`` and ``ce6eedb``. With the release bars the verdict was SIGNOFF
PASS: 31 checks passed, the pending list was empty, and the record check
found every main figure of release 2.0 equal to ``runs/signoff.csv``. It
took 30 minutes on 14 threads.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbuf_1200: 31 passed; not applicable: antenna, levels, faults

The figures are run 028's: setup +2.4 ps (func, SS), hold +1.7 ps (func,
FF), shift hold +12.0 ps at FF, static IR drop 1.61% on VDD and 1.80% on
VSS, 109.9 mW at the workload, 47,929 placed cells.
