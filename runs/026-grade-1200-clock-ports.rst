Run 026: clock-port buffers and the flow's first-stage target
============================================================

Run 025's core tree took 327.8 ps against release 1.2's 324.1 ps. On its
latest path the clock port's own buffer, an x4 LVT that the released flow
puts behind every input port, took 32 ps at SS ahead of the test clock
multiplexer, and every picosecond of insertion is paid again as derate on
the port windows. The grade's ``flow/pre_cts.tcl`` runs the released tree
preparation and then gives each clock port a BUFx12f SLVT
(``PBUF_CLOCK_PORT_BUFFER``).

The first run with that change failed the own checks after the trees:

::

   FAIL sync u_core_rst.reset_stage2$_DFF_PN0_: slack 347.8 ps to u_core_rst.reset_stage3$_DFF_P_/D
   Own checks: 197 passed, 1 failed

The core reset leaves ``reset_stage2`` through the scan-mode multiplexer and
a chain of seven inverters and buffers, one of them an INVx1 RVT (62.8 ps),
that the repair built for the reset's fan-out, and ``reset_stage3`` is one
of its far loads. The constraints ask nothing of that path beyond the
period, so the repair had no reason to shorten it, while the specification
keeps half the period of slack after every synchronizer first stage (the
trial of run 023 failed the same way). ``flow/repair_targets.tcl``, read by
the flow alone after the constraints, sets a maximum delay of the other
half of the period (416.6 ps) from the 180 first stages into ``core_clk``.
With it the own checks passed all 198 items after the trees.

=============================== ============ ============ =========
Figure                          Run 025      Run 026      Limit
=============================== ============ ============ =========
Core insertion, routed          327.8 ps     325.7 ps     350 ps
                                                          (324.1
                                                          planned)
Core skew, routed               59.7 ps      61.1 ps      80 ps
Hold buffers                    5,264        5,119        --
SLVT share                      7.3%         5.2%         28%
=============================== ============ ============ =========

The tree builder used the time that the port buffer gave back for other
buffers: the estimated insertion went from 345.4 to 341.8 ps and the routed
one from 327.8 to 325.7 ps.

The ECO on the new database
---------------------------

The trees moved every port register's window, and the sign-off
(``--only parasitics,slack``) failed hold at FF on
``u_slice[3].u_unit.cell_out`` in each of three ECO settings:

================================ ============== =============
ECO setting                      Sign-off setup Sign-off hold
================================ ============== =============
as run 025 (floor 4 ps)          +6.3 ps        -4.2 ps
flavour step on the gate that    +5.9 ps        -1.7 ps
drives a register's own pin
(floor 3 ps)
FF target 5 ps, flavour steps    +3.6 ps        -4.1 ps
only under 4 ps short, rescue
floor 0 ps
================================ ============== =============

``cell_out`` is ``ch_valid && ch_ready && ch_tag``, one AND4 behind two
BUFx12f of the ready buffering, and its longest path is the ready path too.
On the flow's extraction its window was 17.2 ps of setup at SS for 8.5 ps
short of the FF target. An RVT step on the AND4 cost 14 ps at SS for 2.3 ps
at FF, and an SLVT delay cell 17.5 ps at SS for about 8 ps at FF, which
left setup at -0.3 ps in the flow before routing. On run 026's routed
database the sign-off read the ready paths' setup at least 3.1 ps above the
flow (median 4.0 ps) and their FF hold no more than 0.1 ps below it (median
2.8 ps above). Run 027 lets an end that would miss hold outright take a
delay cell down to a setup floor of -1 ps in the flow.

The rest of the sign-off on the last of these layouts
(``--only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,sdc,constrained,exceptions``,
42 minutes at 6 threads) passed all 18 checks that apply, antenna being
N/A in the kit:

::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        12 of 12 items passed
   PASS  ir           2 of 2 items passed     (VDD 1.61%, VSS 1.80%, 110 mW)
   PASS  drc          3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   SIGNOFF PARTIAL pbuf_1200 (not signed off): 18 passed; not applicable: antenna
