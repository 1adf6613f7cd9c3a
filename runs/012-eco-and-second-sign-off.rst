Run 012: electrical ECO and the second whole sign-off
=====================================================

The routed design of run 011 got an ECO stage on its database
(``make flow-eco``, about one minute): the ``scan_mode`` driver that the tree's
sizing had missed (``rebuffer2053``, INVx1 driving five pins) became an INVx4,
and ``scan_out[8]``, which shared its net with an inverter, got its own BUFx4.
Every other cell stayed locked, and only the four touched nets were routed
again, with no router violation. ``make signoff`` then ran the ECO, the own
checks on the ECO's database and the whole sign-off on the ECO's DEF and GDS.

================================= =================== ==================
Item                              Run 011             Run 012
================================= =================== ==================
Pins over the slew limit at SS    5, 383 ps at worst  0
Ports without a buffer            1 (scan_out[8])     0
Setup, func, SS                   +10.5 ps            +11.6 ps
Hold, worst                       +5.9 ps             +2.2 ps
core_clk insertion and skew       347.9 ps, 22.1 ps   348.2 ps, 22.1 ps
Own checks                        195 of 195          195 of 195
================================= =================== ==================

The verdict of run 012 was SIGNOFF FAIL: 22 checks passed (gatesim among
them, after the bench's fix), ir, drc and record stood open on the pending
list, and lock, electrical, sdc and exceptions failed.

- lock failed because the configuration then set ``against = "pin"`` on the
  project's scan-port budgets, and a file that is not locked may not move
  where a locked budget counts from. The budgets now count from the mean
  clock arrival, and the constraints give the scan and shift-mode port delays
  with ``at_mean_arrival``. On the committed files, the early sign-off of
  the placed design then passed lock, sdc (32 of 32), constrained and
  exceptions (29 exceptions, every one matching a path).
- electrical passed, so its pending row was removed (the run reported the row
  as standing with nothing under it).
- sdc and exceptions were read while the constraints were being edited
  during the run, so their results in this run mix two versions of the
  files: sdc judged the new shift-mode delays against the pin, as the old
  configuration asked, and exceptions reported 51 exceptions where run 011
  counted 29. The early run above judged them on the committed files with
  ideal clocks; the next whole run judges them with the routed clocks.
- ir and drc are unchanged from run 011: 7.43% and 6.50% of drop at the lane
  register files, and 152 markers on the power grid's via stacks.
- Placed cells 48,931 and 7,849 um2; power 99.3 mW.
