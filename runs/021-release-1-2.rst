Run 021: release 1.2
====================

``signoff run signoff/pbuf_eco_1_2.toml --release`` ran at commit
``19da34c`` (the release 1.2 commit), the commit that holds run 020's record, on the
layout and views that run 020 built in its clean checkout. Only records and
documents changed between ``c15ac6c`` and ``19da34c``. With the release bars
the verdict was SIGNOFF PASS: 32 checks passed, the pending list was empty,
and the record check found every main figure of release 1.2 equal to
``runs/signoff.csv``. It took 39 minutes on 14 threads.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbuf_eco_1_2: 32 passed; not applicable: antenna, levels

The figures are run 020's: setup +43.9 ps, hold +1.8 ps (shift, FF), IR drop
1.63%, no cell added, removed, resized or moved, 5 nets rerouted, and the
masks of M5 to M9 and V4 to V8 those of 1.1.
