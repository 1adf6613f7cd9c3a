Run 042: release 2.2 at 5b6d028
===============================

At commit ``5b6d028``, which holds run 041's record, ``signoff run
signoff/pbuf_1200.toml -D grade=build/grade_1200 --release`` ran on run
041's build in the same clone, at 14 threads, from 01:33 to 02:03:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbuf_1200: 31 passed; not applicable: antenna, levels, faults

The release bars were met, the pending list was empty, and the record check
found every main figure equal to ``runs/signoff.csv``. Release 2.2 is
commit ``5b6d028``.
