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
007   clock trees: lane        clock tree       +3.0      0         +8.1   --       --    45,002       7,511
      registers in their
      bands, ICGx4 LVT, macro
      clock buffers
008   routed, first sign-off   GDS              +18.8     0         -110.5 2 edges  0     46,495       7,642
      timing
009   port buffers, shift      GDS              +6.9      0         +8.4   2 edges  0     48,472       7,798
      mode in hold repair
010   x8 drivers in the        GDS              +18.2     0         +10.3  3 edges  0     48,119       7,830
      scan_mode tree
011   full pass from RTL at    whole sign-off   +10.5     0         +5.9   3 edges  0     48,930       7,849
      8367b62 (slice tag
      reset), sign-off FAIL
012   electrical ECO on the    whole sign-off   +11.6     0         +2.2   3 edges  0     48,931       7,849
      routed database,
      sign-off FAIL
013   grid from the drop map,  whole sign-off   +50.5     0         -15.4  57 edges 0     47,554       7,733
      SLVT clock trees,
      sign-off FAIL (shift
      hold)
014   shift scenes before      whole sign-off   +43.7     0         +5.9   57 edges 0     47,835       7,758
      their constraints;
      closing run from a
      clean checkout,
      SIGNOFF PASS
015   release 1.0 at 7d5e694   release sign-off +43.7     0         +5.9   57 edges 0     47,835       7,758
      (release), SIGNOFF
      PASS with --release
016   release 1.1 ECO on the   whole sign-off   +43.9     0         +1.8   57 edges 0     48,760       7,875
      1.0 layout: irq, 74      of both
      spare groups; 1.0 and    releases
      1.1 SIGNOFF PASS
017   release 1.1 at c9e6ccb   release sign-off +43.9     0         +1.8   57 edges 0     48,760       7,875
      (release), SIGNOFF
      PASS with --release
018   release 1.2 ECO in metal whole sign-off   +43.9     0         +1.8   57 edges 0     48,760       7,875
      on the 1.1 layout: two   of 1.2
      spares rewired, five
      nets routed on M2 to
      M4; FAIL on the record
      alone
019   make signoff of 1.0,     whole sign-off   +43.9     0         +1.8   57 edges 0     48,760       7,875
      1.1 and 1.2 at 056b233;  of three
      1.0 and 1.1 PASS, 1.2    releases
      FAIL (1.2 sources not
      synthesized)
020   closing run of 1.0, 1.1  whole sign-off   +43.9     0         +1.8   57 edges 0     48,760       7,875
      and 1.2 from a clean     of three
      checkout of c15ac6c,     releases
      SIGNOFF PASS for each
021   release 1.2 at 19da34c   release sign-off +43.9     0         +1.8   57 edges 0     48,760       7,875
      (release), SIGNOFF
      PASS with --release
022   1.2 GHz grade: the       clock tree       +11.8     0         -20.0  --       --    47,880       7,997
      release 1.2 RTL at       (estimated
      833.333 ps, first        wires)
      placement and trees;
      grade bench patch
023   1.2 GHz grade, scratch   clock tree       -6.5      -21.2     -20.5  --       --    49,413       7,992
      copy: clock-gated        (estimated
      channel port (trial)     wires)
024   1.2 GHz grade routed on  sign-off timing  +3.3      0         -7.6   0        0     49,534       8,141
      the release 1.2 RTL,
      released ECO; hold FAIL
      on 6 port registers
025   memory clocks one level  sign-off timing  +4.9      0         +0.2   0        0     47,768       7,972
      early, hold margin 9 ps,
      the grade's own ECO
026   SLVT clock-port buffers, sign-off timing  +3.6      0         -4.1   0        0     47,745       7,976
      first-stage repair
      target; hold FAIL at
      one port register
027   wide clock wires, ECO    sign-off timing  +2.4      0         +1.7   0        0     47,929       7,823
      rescue floor; the
      grade's layout
028   closing run of 1.0 to    whole sign-off   +2.4      0         +1.7   0        0     47,929       7,823
      2.0 from a clean         of four
      checkout of 25b8856,     releases
      SIGNOFF PASS for each
029   release 2.0 at ce6eedb   release sign-off +2.4      0         +1.7   0        0     47,929       7,823
      (release), SIGNOFF
      PASS with --release
030   trial on a scratch copy: sign-off timing  +2.5      0         -1.4   0        0     46,676       7,728
      scan chains restitched
      by clock leaf after the
      tree; hold FAIL at one
      port register; not in
      release 2.0
031   port windows of 2.0 and  sign-off timing  --        --        --     --       --    --           --
      of run 030, per
      register; causes of
      run 030's port results
032   balanced ready trees,    flow ECO         -8.9      -147.4    -3.5   0        0     --           --
      two trials; setup lost
      on the ready paths; not
      in release 2.1
033   chains reordered in the  sign-off timing  +0.4      0         +1.3   0        0     46,750       7,736
      flow; second ECO round
      on the sign-off's
      timing; release 2.1's
      layout
034   closing run of 1.0 to    whole sign-off   +0.4      0         +1.3   0        0     46,750       7,736
      2.1 from a clean         of four
      checkout of ecd1e36;     releases
      PASS for 1.0 to 1.2,
      FAIL for 2.1 (function
      and crossings broken by
      the reorder)
035   the grade again with the whole sign-off   -1.0      -3.4      +0.7 0        0     46,629       7,720
      reorder's fixes; every   of the grade
      check but slack passes
036   second ECO round with a  sign-off timing  +2.1      0         +0.7   0        0     46,635       7,720
      setup floor of 1.5 ps;
      the flow's setting now
037   power step in the        sign-off timing  +0.45     0         +0.7   0        0     46,635       7,720
      second ECO round: 3,196  and power
      cells to a higher
      threshold flavour; power
      109.876 mW, goal met
038   closing run of 1.0 to    whole sign-off   +0.45     0         +0.7   0        0     46,635       7,720
      2.1 from a clean         of four
      checkout of b21d1ee,     releases
      SIGNOFF PASS for each
039   release 2.1 at 32fab43   release sign-off +0.45     0         +0.7   0        0     46,635       7,720
      (release), SIGNOFF
      PASS with --release
040   release 2.2: three       sign-off timing  +2.91     0         +0.49  0        0     46,604       7,703
      faults mended in the
      RTL, the grade laid out
      anew; lone register
      rehung after the tree;
      second ECO round takes
      cells off setup misses
041   closing run of 2.2 from  whole sign-off   +2.91     0         +0.49  0        0     46,604       7,703
      a clean checkout of      of the grade
      42aa985 after 1.0 to
      1.2, SIGNOFF PASS
042   release 2.2 at 5b6d028   release sign-off +2.91     0         +0.49  0        0     46,604       7,703
      (release), SIGNOFF
      PASS with --release
===== ======================== ================ ========= ========= ====== ======== ===== ============ =============

Cells are placed cells without taps, except in run 001, where they are
synthesized cells. From run 007 on, cells and area leave out taps and
fillers, and area sums the cells' LEF sizes. The figures of runs 002 to 006
are the flow's design area less the macros, which counts the taps (169 um2).

Run 007 gives setup and hold from wires estimated on the placement, with
propagated clocks and both corners. From run 008 on, WNS, TNS and hold are
sign-off's (extracted wires, both modes, SS, TT and FF), WNS being setup in
the functional mode at SS. Overflow counts gcell edges over the adjusted
capacity after global routing, and DRC the router's violations. From run 013
on, the 57 edges over capacity are on M6, where the power grid's via stacks
take tracks, and every one has free tracks; detailed routing leaves no
violation. Run 020 recorded three configurations in ``runs/signoff.csv``:
``pbuf`` (release 1.0, equal to run 014's), ``pbuf_eco`` (release 1.1, equal
to run 016's) and ``pbuf_eco_1_2`` (release 1.2); run 028 rewrote them
equal. Rows 016 and 017 give release 1.1, and rows 018 to 021 release 1.2.

Rows 022 and 023 are the 1.2 GHz grade (833.333 ps), at its first clock-tree
stage: setup at SS and hold at SS and FF on wires estimated from the
placement, with propagated clocks, as in run 007, from ``make
grade-place-report`` and the flow's repair after the trees. Run 023 is a
scratch copy with a trial RTL patch that is not in the repository. Rows 024
to 027 are the routed grade, timed by the sign-off's ``parasitics`` and
``slack`` checks alone, and each row gives the last ECO setting of its
record. Overflow 0 means that the edges over the adjusted capacity (41 to 45)
all have free tracks. Rows 027 and 028 give the sign-off's cell count and
area; rows 022 to 026 were read from the flow's report of each layout, which
may take in the 13 macros and the taps' 169 um2 (run 027's report gave 47,942
and 7,992), and were not recounted. Row 028 gives the grade's figures, and
``runs/signoff.csv`` is the sign-off's record of run 028 for all four
configurations, ``pbuf_1200`` being the grade (release 2.0).

Row 031 laid nothing out. Row 032 gives trial B's figures on the flow's
extraction after the ECO, since neither trial was signed off. Row 033 is
release 2.1's first layout (``8_eco``), timed by the sign-off's ``parasitics`` and
``slack`` checks, with the cells and area counted as the sign-off counts
them. Row 034 gives the grade's figures of its failed sign-off, which are
run 033's layout, and row 035 the grade's whole sign-off after the fixes.
``runs/signoff.csv`` is still run 028's record. Rows 040 and 041 are
release 2.2's layout, read by the sign-off's ``parasitics`` and ``slack``
checks and then signed off whole, and ``runs/signoff.csv`` now holds run 041's
record of the grade beside run 038's of releases 1.0 to 1.2.
