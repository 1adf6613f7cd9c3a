Run 032: balanced ready trees for the grade (two trials)
=======================================================

Release 2.1's plan distributes each channel's ready as a balanced tree that
carries both polarities from its root, so that the select of every port
register sees ready and its complement through the same number of stages.
``flow/grade/ready_tree.tcl`` builds it before the clock trees: it takes out
the buffers and inverters that placement left between ``chS_ready`` and its
loads, clusters the select cells by place (k-means, at most 14 pins of the
busier polarity a leaf and 5 leaves a branch), and builds a true and a
complement tree over the same clusters, side by side. Both roots stand at
the pin, fed by the port; the complement root is the inverter that comes
nearest the true root's arrival at the branches, which left 1.7 to 2.5 ps
between them. The settings were ``PBUF_READY_LEAF_SIZE = 14``,
``PBUF_READY_BRANCH_SIZE = 5``, BUFx12f, BUFx6f and BUFx4 (SLVT) at the root,
branches and leaves, and INVx3 to INVx13 (SLVT) for the complement root. Two
trials were laid out from synthesis with the grade's
settings otherwise unchanged.

==================== ================================ ================================
Trial                Loads in other logic              Scan chains
==================== ================================ ================================
A (``ready``)        on the roots                      stitched by place (release 2.0)
B (``ready2``)       on the leaves, as the selects     reordered by clock leaf after the tree
==================== ================================ ================================

Before the trees, trial A's placement gave the channels' least window sums
(0.457 x setup + hold, ideal clocks) of 49.4, 50.4, 56.2 and 56.9 ps, against
47.2, 51.7, 48.5 and 50.3 ps without them. Once the clock tree stood the gain
was gone. On the tree stage's database, with wires estimated from the
placement:

========= ======================= ======================= =======================
Channel   Least sum, 2.0 / A      Tenth-lowest sum        Median sum
========= ======================= ======================= =======================
0         -2.7 / -5.8             5.9 / 4.3               9.9 / 5.8
1         -1.9 / -0.3             3.4 / 3.7               7.7 / 7.0
2         -2.8 / -5.5             7.5 / 4.4               10.2 / 7.7
3         -5.7 / -2.1             4.4 / 4.7               6.7 / 6.9
========= ======================= ======================= =======================

The queue, ``cell_out`` and ``ch_tag`` registers stayed the least ends, since
their paths go on through more gates than the select; in trial A their short
paths came straight from the roots. The trees also added a stage of delay
ahead of every select, and setup on the ready paths, the grade's binding
paths, fell.

=============================== ================ ================ ================
Figure (flow's extraction)      Release 2.0      Trial A          Trial B
                                (run 028)
=============================== ================ ================ ================
Hold ends under the ECO target  859              577              580
After the ECO: setup, hold      -2.6, -2.1 ps    -1.9, -4.2 ps    -8.9, -3.5 ps
Setup TNS after the ECO         -8.0 ps          -5.3 ps          -147.4 ps
Hold buffers after the ECO      5,161            4,610            3,552
of them scan shift              2,812            2,817            1,004
=============================== ================ ================ ================

The figures come from the ECO's log and ``make grade-hold-classes`` on each
trial's ``7_eco.odb``; the sums from a session on the tree stage's database
that was not kept. Trial A's sign-off run (``--only parasitics,slack``) stopped
at its parasitics check: 83 of the trees' nets had no parasitics, because
each net had the name of its driving cell, and the extraction's name map
took the net for the cell. The nets are now named apart (``_net``). Trial B
was not signed off, since the flow already read 8.9 ps of setup missing.

Neither trial improved the windows, and trial B lost setup outright, so the
ready trees are not in release 2.1. ``ready_tree.tcl`` and its settings stay
out of the flow; the hold-buffer figure of trial B shows what the balanced
tree saves in the functional class (1,224 against 1,614 with the chains
reordered alone, run 033).
