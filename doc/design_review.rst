Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through the plan later. Each finding
below gives the failing case, its severity, the fix in the plan, and the bench
run or flow run that covers it. Bench runs are named by their plusargs in
``design.json``, and flow runs by their record in ``runs/``.

First review
------------

===== =========================================================== ======== ================================================== ======================================================
ID    Failing case                                                Severity Fix                                                Covered by
===== =========================================================== ======== ================================================== ======================================================
R1    ``chS_ready`` low for one cycle while a beat is shown: with  serious  ``chS_ready`` drives the port registers' load      ``test=random_ready``; ``test=stall`` (a full slice
      ready only registered, the beat is lost or taken twice.              enable directly; three beats of output buffering;  drains at one beat a cycle); placed timing of the
      The in-block budget is 301 ps, not 329, and a two-beat               drain reads counted against the queue              ready input, run 002
      queue gives 0.33 cells a cycle.
R2    One lane in reset for 1 us: the other buffers fill, and the  serious  The aligner gives up when the first held lane has   ``test=marker_loss`` (markers withheld, a lane held
      late marker merges lanes about 60 words apart.                       28 words waiting; a full buffer drops lock         in reset past 64 words); ``test=lane_reset``
R3    AHB toggles cleared by different resets: a stale toggle      serious  Request toggle kept through ``hresetn``; toggles   ``test=core_reset`` (write pending at the reset, idle
      repeats a write, a pending write is lost, or ``hresetn``             cleared only at power-up; acknowledge loaded from  reset then read-back); ``test=ahb_reset``
      clears data the core is sampling.                                    the synchronized request during a core reset;
                                                                           ERROR while the core is in reset
R4    A lane reset clears the Gray write pointer while the core    serious  A lone lane reset freezes the write pointer; the   ``test=lane_reset`` (each lane reset at write pointer
      tracks it, so the core sees 78 stale words.                          core reloads its read pointers from the            126 or 127, and a core reset at 126)
                                                                           synchronized pointer
R5    A core reset restarts numbering at 0 while the read side     serious  Numbers run 1 to 2^32-1 and wrap to 1; 0 only      ``test=core_reset``; the order model (``make model``)
      still waits for *n*.                                                 after a clearing pass; an epoch in every header    at 3-bit numbers with wrap and restart
                                                                           (see S2)
R6    Floorplan widths do not add up: rows under 14 um beside     serious  Floorplan re-derived west to east with every row   Run 002: floorplan check (narrowest row region
      macros get no taps.                                                  region at least 14 um                              14.47 um) and the early sign-off tap rule
R7    The throughput goal has 0.01% of margin; 1 ps precision      serious  1 fs bench precision; figure from at least 10,000  ``test=workload`` (2.719729, printed as 2.72)
      loses the +100 ppm.                                                  cells between markers, zero drops checked
R8    Core tree skew and insertion: macros clocked 150 ps before   serious  LVT buffers, M5 wiring estimate, trunk to the      Clock tree run and the insertion and skew report
      flops; about 390 ps of insertion.                                    middle, macro clock pins attached to leaves        (not run yet)
R9    The shipped fakeram models OR each write into the old word.  minor    Own models of all three macros, declared as the   ``test=skew`` (cell for cell against the reference
                                                                           macros' models                                     model); ``test=workload`` (table entries rewritten
                                                                                                                              with non-zero numbers, slice rings wrap)
R10   ``STAGE_ENTRIES`` costs more per step than planned.          minor    Outline frozen with the value chosen at trial      Run 001 (cell counts at 1 to 4 entries)
                                                                           synthesis
R11   Lane input hold: a 350 ps lane tree misses hold on 520       minor    Lane trees of about 150 ps, hold cells in the      Hold at SS and FF after the clock tree (not run yet)
      inputs.                                                              lane strip
R12   Static IR drop near 3% in the west.                          minor    Denser M8 and M9 straps over the lane strip and    IR drop with bump source points (not run yet)
                                                                           register-file column
===== =========================================================== ======== ================================================== ======================================================

Second review
-------------

===== =========================================================== ======== ================================================== ======================================================
ID    Failing case                                                Severity Fix                                                Covered by
===== =========================================================== ======== ================================================== ======================================================
S1    Lanes at +100 and -100 ppm: the fast lane's buffer fills,    serious  Each refused word flips an overflow toggle that    ``test=marker_loss`` (a paused lane clock fills one
      the write side refuses words, and the core keeps lock and            crosses to the core and drops lock; after an       buffer; lock drops, no misaligned cell, relock)
      merges words of different positions.                                 overflow a lane does not hold at a marker written
                                                                           before the refused word
S2    After a core reset, cell 0 waits in a stalled slice while    serious  An 8-bit epoch in every header, advanced by each   ``test=core_reset`` (cell 0 of each queue held on a
      cell 5 of the same queue passes, and the read side takes             core reset; the read side restarts on a new        stalled channel); the order model, whose variant
      the new 5 for the old.                                               epoch                                              without epoch fails with this case
S3    ``hresetn`` for one cycle after read A: the request toggle   serious  The request toggle is kept through ``hresetn``,    ``test=ahb_reset`` (one-cycle and minimum-length
      is reloaded from a stale acknowledge, A is repeated, and a           and no access starts until the acknowledge         ``hresetn`` after a read request, then a read of
      later read B completes with A's data.                                equals it                                          another register)
S4    A reset falling near a clock edge reaches part of a          serious  Each reset passes two more ordinary flip-flops     ``test=lane_reset`` and ``test=core_reset`` (resets
      pointer's bits before the edge and part after it.                    after its synchronizer, and only that output       asserted at a random offset, half of them near an
                                                                           drives synchronous resets and holds                edge)
S5    A held cell placed in the next cell's cycle 3 and that cell  serious  A cell is dropped if a cell is held when its       The dispatcher model, whose variant with the test at
      placed in its cycle 4 meet on the slices' shared input.              cycle 3 starts                                     cycle 4 fails; ``test=stall``
===== =========================================================== ======== ================================================== ======================================================

The review also found the elastic-buffer depth, the dispatcher rate, the queue
table's read after write, the 10-cycle limit, the data widths, the macro pin
access and the 470 ps synchronizer slack sound.

Open points
-----------

- The requirement that the slices stay within 16 cells of each other holds
  only while every channel drains. A stalled channel keeps its slice's cells,
  and the spread can then reach 128 (dispatcher model). The choice rule still
  sends every cell to a least-occupied slice.
- S4 is covered in simulation only as far as a reset edge near a clock edge can
  be placed there. The two added stages are what keeps the hazard out of the
  netlist, and the crossing check of sign-off judges their structure.
- The sequence wrap from 2^32-1 to 1 is covered by the reference model's tests
  and the protocol models, not by the bench, because the queue table cannot be
  preloaded from the ports.
