Run 017: release 1.1
====================

``signoff run signoff/pbuf_eco.toml --release`` ran at commit ``c9e6ccb``
(the release 1.1 commit), the commit that holds run 016's record, on the layout and
views that run 016 built in its clean checkout. Only records and documents
changed between ``5f24702`` and ``c9e6ccb``. With the release bars the
verdict was SIGNOFF PASS: 31 checks passed, the pending list was empty, and
the record check found every main figure of release 1.1 equal to
``runs/signoff.csv``. It took 34 minutes on 8 threads.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbuf_eco: 31 passed; not applicable: antenna, levels, faults

The figures are run 016's: setup +43.9 ps, hold +1.8 ps (shift, FF), IR drop
1.63%, 925 cells added and none removed, resized or moved.
