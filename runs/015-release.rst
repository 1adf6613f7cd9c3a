Run 015: release 1.0
====================

``signoff run signoff/pbuf.toml --release`` ran at commit ``7d5e694``, the
commit that holds the record of run 014, in the clean checkout of that run,
on the layout and views that ``make signoff`` had built there. It took 32
minutes on 8 threads. The verdict was SIGNOFF PASS with the release bars: 30
checks passed, and frozen, antenna, levels and faults had nothing to judge.
The pending list was empty.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``,
written by run 014, and every one lay within its tolerance; they were equal:
setup +43.7 ps, hold +5.9 ps, 99.6 mW, 7,758 um2 of cells, 448,226 um of
wire, 2.72 core cycles per cell, 29 exceptions over 712 endpoints. The
release commit is ``7d5e694``. The commits after it change documents and
reports only, and the own checks' report generator, which ``make signoff``
runs after the own checks.
