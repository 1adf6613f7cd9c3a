Run 005: counters fixed, output strip full
==========================================

The counters left the list of failing paths, but the worst slack became
-77.5 ps (TNS -206.9 ps), all in the channel port of slice 0:

::

   ch0_ready (in) 612.0 ... rebuffer5589/Y (INVx1, 14.5 fF) 218.5 ps
     -> u_slice[0].u_unit.ch_data[147]    slack -77.5 ps
   u_slice[0].u_unit.ch_data[215] -> ch0_data[215]
     output750/Y (BUFx2, 29.0 fF)          slack -28.9 ps

The port registers of slice 0 lay far from their pins. The 14.5 um output
strip must hold the four output queues (three beats of 258 bits each) and the
staging of the two east-facing slices (four entries of 256 bits each), which
is more than its rows take at the placement density, so cells spilled west
and the ready tree had long wires. This is the concern of the design review
about four entries in the slice region, seen at the measured size.

The fix widens the output strip to 22.5 um by moving the slice pairs 8 um
west. The middle region keeps 32 um, and the logic west of the queue table
keeps 19.6 um, both above the 14 um that taps need.
