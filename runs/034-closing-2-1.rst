Run 034: closing run of releases 1.0 to 1.2 and 2.1 (failed for 2.1)
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``ecd1e36``, with its results folder empty, and took 142 minutes 45 seconds
(part of it beside a CI run). Releases 1.0, 1.1 and 1.2 were rebuilt and
signed off:

::

   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco_1_2: 31 passed; not applicable: antenna, levels, record

The grade was rebuilt exactly as run 033 built it: the first ECO round put
in 186 delay cells and the second 48, and ``make grade-handoff-check``
passed against ``views_2_1/MANIFEST.sha256``, so the GDS, DEF, netlists and
SPEF are byte for byte run 033's. Its own checks passed 198 of 198, with the
scan flush of every chain, and ``make grade-hold-budget`` passed (4,001 hold
buffers, scan shift 1,079 under functional's 1,614). Its whole sign-off
failed:

::

   SIGNOFF FAIL pbuf_1200 (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, power, ir, rebuilt, goals

Causes
------

- ``rtl`` and ``equiv``: two data registers (``u_slice[0].u_unit.ch_data[35]``
  and ``[42]``) and one memory input (``u_slice[1].u_unit.u_mem.u_ram/wd_in[4]``)
  take a different next state from the RTL. The reorder moves each chain's
  output port to the chain's new last flop by moving the first pin on the
  port's path. On three chains (13 to 15) that path starts with a buffer
  that also feeds logic (``load_slew6562``, ``rebuffer7318``,
  ``load_slew6566``, two and three loads), so the logic went over to the new
  last flop with the port. The failing points were not traced back to these
  buffers one by one; run 035 shows whether the fix removes them. ``gatesim``, ``power`` and ``ir`` fail from the same
  change: the workload's cells on channel 1 arrive wrong on the final
  netlist, so no power figure is measured and the ``power_mw`` goal has no
  figure. The scan flush passes, since it follows the chains alone, and the
  sign-off timing runs of runs 030 and 033 did not simulate or compare the
  function.
- ``crossings``: chain 8 (``hclk``) now ends on ``u_hrst.reset_stage3``, the
  first stage of the reset status, which then feeds ``scan_out[8]`` as well
  as its second stage. The last-flop rule knew the ``sync_stage1`` flops
  alone.
- ``rebuilt``: the configuration still named ``build/handoff_2_0`` and
  ``views_2_0``.

Fixes
-----

``flow/scan_procs.tcl`` now moves only the part of the port's path that
feeds the port alone (a shared buffer keeps its input and its logic), and
the last-flop rule covers the ``reset_stage3`` flops with the
``sync_stage1`` ones (``b4cef6f``). The configuration names
``build/handoff_2_1`` and ``views_2_1`` (``7f9f419``). Run 035 lays the grade
out again with both and signs it off.

The run's ``runs/signoff.csv`` rows are not committed. The figures of the
failed grade sign-off that do not depend on the function were those of run
033: setup +0.4 ps, hold +1.3 ps, cell area 7,735.6 um2.
