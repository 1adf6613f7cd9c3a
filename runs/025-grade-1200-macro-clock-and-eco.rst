Run 025: macro clock lead, hold margin from the gap, the grade's ECO
===================================================================

Three changes went into this run, each from run 024's reports.

- The memories' clock buffers are fed one tree level above the leaf that
  they stand beside (``PBUF_MACRO_CLOCK_LEAD = 1`` in ``flow/post_cts.tcl``),
  so that the clock's lead meets the 50 ps hold time of the memory models
  instead of hold buffers on every data and address pin.
- ``HOLD_SLACK_MARGIN`` is 9 ps, the sign-off's 5 ps plus the widest gap by
  which the sign-off read hold below the flow in run 024 (3.3 ps).
- The released electrical ECO stopped on the grade: a ``scan_en`` driver
  over the slew limit was already an INVx11, the largest size it tries. The
  grade has an ECO of its own (``flow/grade/eco.tcl``, ``make grade-eco``),
  written as ``7_eco`` like the released one: the test controls' slew, with
  a driver that has no larger size handing its farther half of the loads to
  a buffer, the output port buffers, then delay on the short ready paths.

Hold buffers
------------

::

   run 024: 6982  scan shift 2506  ports 403  crossings 457  functional 3616
   run 025: 5264  scan shift 2830  ports 450  crossings 414  functional 1570

The trees' repair inserted 3,613 hold buffers (5,391 in run 022) and the
repair after global routing 1,651. The functional class fell by 2,046, most
of them on the memory pins, and the larger margin added 324 in scan shift,
which is now the largest class. Its cause is the chain order: the chains are
stitched by location after global placement, before the trees exist, so
neighbours in a chain hang on different branches, with up to 30 ps between
their clocks at FF. Restitching after the trees was not tried.

The routed core tree took 327.8 ps (skew 59.7 ps, the memories' lead
included), 1.7 ps more than run 024.

The ECO on the ready paths
--------------------------

Each end under the hold target at either corner gets delay at the load pin
where its shortest path leaves its longest one, while setup through that
pin keeps a floor. The steps were tried in order, each on run 025's routed
database:

============================== ========= ======= ============== ============
Step                           Cells     Missed  Sign-off setup Sign-off hold
============================== ========= ======= ============== ============
one BUFx2 RVT a step,          31        623     not run        not run
targets 5 ps
SLVT, then LVT, then RVT cell, 265       200     +1.4 ps        +0.5 ps
targets 5 ps, floor 2 ps
the same, after one threshold  69 cells, 188     +4.9 ps        +0.2 ps
flavour step on the gate at    373 gate
the pin, targets 4 and 3 ps,   steps
floor 4 ps
============================== ========= ======= ============== ============

An RVT buffer adds about 28 ps at SS, which no window had room for. A floor
of 2 ps in the flow left 1.4 ps at sign-off, because the floor is checked
before the new wires are routed. With the gate steps the sign-off passed
setup and hold in every mode and corner (``--only parasitics,slack``),
thinnest at FF hold on ``u_slice[3].u_unit.cell_out`` (+0.2 ps), which the
ECO could not lengthen without its setup falling under the floor.
