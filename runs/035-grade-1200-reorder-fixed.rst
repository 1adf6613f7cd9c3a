Run 035: the grade laid out again with the reorder's fixes
==========================================================

This run lays release 2.1 out again after the fixes of run 034: the
reorder moves only the part of each scan-out path that feeds the port alone,
and no chain ends on a reset synchronizer's third flop. It ran in the
closing clone of run 034, updated to ``b4cef6f``, whose changed scan
procedure file redid the grade from its power grid on (``make grade-final
grade-eco grade-eco-signoff``), then wrote the views (committed at
``f59ffb6``), ran the own checks and the grade's whole sign-off at 14
threads, without ``--record``. Release 1.0 rebuilt from the same change in
another folder with its checksum (``8a1a2115``), and releases 1.1 and 1.2 read
no scan procedure.

The layout
----------

::

   Restitch: 11543 of 12156 hops within one leaf
   Restitch: 6 buffers of the old hops removed
   Window ECO: 163 delay cells inserted                  (first round)
   Window ECO: 2307 slacks of 769 ends moved to the sign-off's
   Window ECO: 4 delay cells inserted                    (second round)

On the sign-off's timing of the first round's layout, setup was +2.5 ps and
one end missed hold by 0.4 ps at FF (``u_slice[1].u_unit.queue_count[1]``),
with 49 ends under 5 ps. The second round made 62 threshold-flavour swaps
and put in 4 delay cells, and left 5 ends short.

The sign-off
------------

::

   SIGNOFF FAIL pbuf_1200 (not signed off): 28 passed; failed: slack, goals, record; not applicable: antenna, levels, faults
   fail setup/func/SS: -0.00099 ns (at least 0), ch1_ready to u_slice[1].u_unit.ch_data[77]$_DFF_P_/D; 9 of 26196 endpoints miss, by 0.003393 ns in all
   fail power_mw: 109.91 (at most 109.89)

==================================== ================ ================ ================
Figure                               Release 2.0      Run 033          Run 035
                                     (run 028)        (before fixes)
==================================== ================ ================ ================
Function (equiv, rtl, gatesim)       pass             fail             pass
Crossings                            pass             fail             pass
Setup, worst (sign-off)              +2.4 ps          +0.4 ps          -1.0 ps
Hold, func FF, worst (sign-off)      +1.7 ps          +1.3 ps          +0.7 ps
Ends under 5 ps of hold              47               19               8
Hold buffers; scan shift             5,161; 2,812     4,001; 1,079     4,003; 1,058
Largest class                        scan shift       functional       functional (1,674)
Placed cells, cell area              47,929,          46,750,          46,629,
                                     7,822.8 um2      7,735.6 um2      7,719.6 um2
Power at the workload                109.89 mW        --               109.91 mW
Static IR drop, VDD / VSS            1.61% / 1.80%    --               1.61% / 1.80%
``core_clk`` insertion, skew         325.5, 61.0 ps   323.7, 61.1 ps   325.0, 61.0 ps
Lane clocks, worst                   153.1, 37.2 ps   152.9, 37.2 ps   153.9, 37.8 ps
Gray delay, spread; first stages     562.5, 171.8;    581.6, 182.0;    584.1, 174.4;
                                     585.4 ps         590.3 ps         584.9 ps
SLVT share, placed utilization       5.1%, 59.1%      4.9%, 58.8%      4.6%, 58.8%
Own checks                           198 of 198       198 of 198       198 of 198
==================================== ================ ================ ================

Every check but ``slack``, ``goals`` and ``record`` passes, the function,
crossings, power analysis and IR drop among them. Setup misses at 9 ends at
func SS, the worst ``ch1_ready`` to ``u_slice[1].u_unit.ch_data[77]``. The
second round's swaps hold setup to its 0.3 ps floor through the end's own
offset to the sign-off, which is read from the end's worst path, so a swap
on another pin of the same end can slow a path that the offset does not
describe. Runs 033 and 034 ran the same round on the layout before the fixes
and kept +0.4 ps. The next step is a layout whose second round keeps the
swaps off ends whose setup lies within a swap's cost of the floor, or with a
higher floor, then a closing run of all four releases from a clean checkout
and the release run.

The hold-buffer budget, the cell area and the core tree meet their targets
here. Power is 0.02 mW over release 2.0's (109.914 against 109.894 mW), so
its goal fails: the memories and the clock network draw the same or less,
and the logic and the delay cells 0.04 mW more
(``reports/power_groups_2_1.txt``). The ``record`` check fails because the
run did not write the record, which only a closing run does. The hold
margin of 5 ps on every end is missed, with 8 ends under 5 ps at func FF
(``make grade-hold-margin`` on this run), the worst +0.7 ps at
``u_slice[3].u_unit.cell_out``; run 033 gives the three attempts.

``make grade-port-window GRADE_WINDOW_SIGNOFF=...`` on this run's sign-off
(``reports/port_window_2_1.txt``, beside ``reports/port_window_2_0.txt``)
agrees with the sign-off's slack and finds one port register whose window
sum (0.457 x setup at SS + hold at FF) is under 5 ps, where release 2.0 had
none: ``u_slice[3].u_unit.cell_out``, with setup +5.8 ps, hold +0.7 ps and a
sum of 3.4 ps. No delay or lateness setting can give that end 5 ps of hold
with setup kept; its structure would have to change.
