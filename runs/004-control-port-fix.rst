Run 004: request copied before decoding
=======================================

With the request copied into core registers, the crossing paths kept over
200 ps of margin, and the worst slack moved to the 32-bit counters of the
control port: -31.9 ps, TNS -68.9 ps.

::

   Startpoint: u_regs.cells_dropped[0]
   Endpoint:   u_regs.cells_dropped[31]
     OR2x2 x 13, OR3x1 x 6 ...   (a ripple chain of the carry)
   slack -31.9 ps (VIOLATED)

Synthesis built the increment as a ripple chain. The counters now compute the
carry into each bit as a wide AND of the bits below it, which synthesis builds
as a tree.
