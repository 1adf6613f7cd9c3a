Runs
====

Each run that decided something has a record beside this page. Slack is setup
at the slow corner (SS, 0.63 V, 100 C) with the functional constraints, their
5% derates and the 10% macro derate, ideal clocks and wires estimated from the
placement, unless the record says otherwise. Area is the standard-cell area
by LEF size, taps excluded. Hold, overflow and DRC are given once a run
reaches the clock tree, global routing and detailed routing.

===== ======================== ================ ========= ========= ====== ======== ===== ============ =============
Run   Change                   Stage reached    WNS (ps)  TNS (ps)  Hold   Overflow DRC   Cells        Area (um2)
===== ======================== ================ ========= ========= ====== ======== ===== ============ =============
001   trial synthesis, 1 to 4  synthesis        (est.)    (est.)    --     --       --    29,317 to    4,497 to
      staging entries                                                                     34,445       5,697
002   2 entries                detailed place   +47.3     0         --     --       --    35,448       6,176
003   4 entries                detailed place   -25.4     -25.4     --     --       --    40,959       7,222
004   control port request     detailed place   -31.9     -68.9     --     --       --    40,645       7,245
      copied before decode
005   counters with wide-AND   detailed place   -77.5     -206.9    --     --       --    40,610       7,245
      carries
006   output strip 22.5 um     detailed place   -44.0     -44.0     --     --       --    40,577       7,257
===== ======================== ================ ========= ========= ====== ======== ===== ============ =============

Cells are placed cells without taps, except in run 001, where they are
synthesized cells.
