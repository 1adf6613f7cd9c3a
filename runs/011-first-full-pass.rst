Run 011: first full pass and the whole sign-off
===============================================

``make signoff`` rebuilt the design at commit ``8367b62`` from synthesis to
GDS (37 minutes with the sign-off, on 8 threads), ran the project's own checks
and then the whole sign-off in both modes. The verdict was SIGNOFF FAIL: 23
checks passed, and gatesim, ir, drc, electrical, sdc and record failed.

================================= ===================================
Item                              Result
================================= ===================================
Synthesized cells                 35,719 (5,819 um2 of cells)
Placed cells                      48,930, 7,849 um2, 59.2% of the core
Setup, func, SS / FF              +10.5 ps / +143.9 ps
Hold, func, SS / FF               +26.3 ps / +5.9 ps
Setup and hold, shift, worst      +7.03 ns / +10.5 ps
Global routing overflow           3 gcell edges on M6, with free tracks
Router violations                 0
DRC deck                          152 markers in 2 rules
Static IR drop, VDD / VSS         7.43% / 6.50%
Power, workload                   99.3 mW, of which macros 80.8 mW
Coverage, lines / branches        100% / 97.7%
Mutants, all / control            90% / 85%
================================= ===================================

The project's own checks passed all 195 items on the routed database with its
parasitics, and the scan flush and the reset check passed on the final
netlist:

================================= =================== =============
Item                              Worst               Limit
================================= =================== =============
``core_clk`` insertion and skew   347.9 ps, 22.1 ps   350, 80 ps
Lane clocks insertion and skew    162.8 ps, 9.7 ps    350, 80 ps
Gray pointer delay and spread     456.8 ps, 50.6 ps   700, 250 ps
Flag read delay and spread        533.5 ps, 152.5 ps  700, 250 ps
Synchronizer first-stage slack    488.7 ps            470 ps
SLVT share                        0.5%                28%
================================= =================== =============

The failures and their causes:

::

   FAIL  gatesim  BENCH FAIL at 0.471 ns: channel 3: second half without a
                  first half, after: 0.0 ns: power-up: every reset low
   FAIL  ir       drop/VDD: 7.432 % (at most 3), 52 mV at u_lane[6].u_eb.u_ram
                  drop/VSS: 6.5044 % (at most 3), 45.5 mV at u_lane[4].u_eb.u_ram
   FAIL  drc      rule/M6.W.2: 138 of 'Max. vertical width of M6 : 640nm'
                  rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7'
   FAIL  electrical  slew/func/SS: 5 pins over; worst rebuffer2355/A 0.3827 ns
                  port_buffers: scan_out[8] meets logic with no buffer
   FAIL  sdc      input_delay/func: scan_in[0]: [0.3759, 0.3759] ns against
                  the mean clock arrival at SS (... at least 0.51194)
   ERROR record   runs/signoff.csv has no row for pbuf

- gatesim: the bench took beats from the channel ports before the power-up
  reset had acted, when a netlist started from random states shows any
  value. The bench now takes beats only once its monitors are on, after the
  power-up reset.
- ir: the worst drop is at the lane register files, where the review expected
  it (R12). The workload's macro power is 80.8 mW, because sign-off adds the
  specification's 33 mW of macro power to the memories' own Liberty power, so
  the figure overstates the drop that the specification asks about. The grid
  over the register-file column needs more M5 to M9 straps either way.
- drc: both rules are broken by the power grid's via stacks from M5 to M8,
  whose M6 landing pads are wider than 640 nm and whose V7 cuts lack the M7
  enclosure.
- electrical: the five slow pins are on a repair buffer chain, and
  ``scan_out[8]`` lost its output buffer in this layout. An ECO on the routed
  database is the fix.
- sdc: the scan-port and shift-mode delays are written against the clock at
  the pin, where the tester sees it, but the project's budgets for them were
  read against the mean clock arrival. The budgets now say ``against =
  "pin"``, as the specification states the tester's timing.
- record: this was the first whole run, so no earlier figures existed.
