Timing exceptions
=================

``pbuf`` is timed in two modes. In functional mode (``func``) the eight lane
clocks, ``core_clk`` and ``hclk`` are asynchronous to one another, and every
signal that passes between two of them goes through one of the crossings that
the specification lists (Crossings). In scan shift mode (``shift``) every
register runs on ``scan_clk``, so that mode needs no exception beyond its
case analysis.

Every exception of both modes is given below as the constraints issue it,
with their variables and loops expanded, together with the paths it covers,
its bound, the reason it is safe and the bench run or check that shows it.
Neither mode has a multicycle path, a minimum delay or a disabled timing arc.
``make exceptions-check`` fails when a mode's constraints and this page
differ by a single command, so when you add, change or remove an exception,
change its row here in the same commit. Bench runs are named by their
plusargs, and the own checks are those of ``make own-checks``.

The page covers releases 1.0 to 1.2 and the 1.2 GHz grade of releases 2.0
to 2.2, whose constraints differ from release 1.2's in the core period and
its uncertainty, so every bound below stands at that grade too. Release 1.1
adds two crossings, the interrupt (X12) and the register page bit of the held
request (X13), and release 2.2 one more, the request toggle's clearing flag
(X14). Their commands stand in a literal block after the words "From release
1.1" or "From release 2.2", because the earlier constraints do not issue
them.

How the crossings are constrained
---------------------------------

Each crossing gets two commands. A ``set_max_delay`` with
``-ignore_clock_latency`` bounds the path from the launching flip-flop's
clock pin to the data pin of the first flip-flop that captures it, so the
bound stays the same before and after the clock trees are built. A
``set_false_path`` with ``-hold`` removes the hold check, because the
capturing side takes either the old or the new value and its scheme makes
either one harmless.

The constraints use no clock groups. A clock group would remove the upper
bound as well, and the bound is what keeps the bits of a Gray bus close
enough in time and leaves a synchronizer's first stage its time to resolve.
Sign-off also requires a bounded delay on every path between clocks. A path
between two functional clocks that no crossing names is timed as if the
clocks were related, which means nothing, so a new crossing needs its own
pair of commands and its own row below.

The 700 ps bound is the delay limit of the specification (Crossings). It
does not limit the spread between the bits of one bus, which must be 250 ps
or less. ``make own-checks`` measures the delay and the spread of every Gray
bus and flag read, and the slack of every synchronizer's first stage, on the
routed design. Sign-off's crossing check confirms in the final netlist that
each crossing has the structure of its scheme.

The lane words themselves cross inside the elastic buffers. A register file
has no timing arc from its write clock to its read data, so those paths need
no exception. The core reads a word only after the synchronized write pointer
has passed it (X1).

Functional mode (``func``)
--------------------------

Case analysis
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - ID
     - Command
     - Why it holds
     - Shown by
   * - C1
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - The chip holds ``scan_mode`` low outside test, as the integration
       notes ask (Test). Every test clock multiplexer then passes its
       functional clock, and every reset synchronizer is in use.
     - every bench run and ``make reset-check``, which hold ``scan_mode``
       low
   * - C2
     - ``set_case_analysis 0 [get_ports scan_en]``
     - ``scan_en`` is low in functional operation, so every scan flip-flop
       takes its data input and every clock gate follows its enable.
     - every bench run, and ``make equiv-placed``, which proves the scanned
       netlist equal to the RTL with ``scan_en`` held low
   * - C3
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - ``scan_clk`` reaches only the test inputs of the clock multiplexers,
       which C1 deselects. The value therefore removes no path that C1 leaves
       in place, and it keeps the idle test clock out of functional timing.
     - the structure alone, since no bench run toggles ``scan_clk`` in
       functional mode

Crossings
~~~~~~~~~

Each row covers every lane *l* from 0 to 7 where a lane is named. Every bound
is 700 ps, and no crossing has a hold check.

.. list-table::
   :header-rows: 1
   :widths: 4 20 10 30 21 15

   * - ID
     - Paths and clocks
     - Scheme
     - Commands
     - Why it is safe
     - Shown by
   * - X1
     - Gray write pointer, ``u_lane[l].u_rx.wptr_gray`` (7 bits) to
       ``u_lane[l].u_core.u_wptr_sync``, ``rx_clk_l`` to ``core_clk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_wptr_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_wptr_sync.sync_stage1*]``
     - The pointer is registered as Gray code and changes one bit per word.
       A lone lane reset freezes it, so it never jumps while the core tracks
       it. With the spread held to 250 ps the synchronized value is always
       one of two neighbours.
     - ``test=workload``, ``test=skew`` and ``test=lane_reset`` (design
       review R4), and the own checks of the Gray buses
   * - X2
     - Gray commit pointer, ``u_lane[l].u_core.rptr_gray`` (7 bits) to
       ``u_lane[l].u_rx.u_rptr_sync``, ``core_clk`` to ``rx_clk_l``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk]
       -to [get_cells *u_rx.u_rptr_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks core_clk]
       -to [get_cells *u_rx.u_rptr_sync.sync_stage1*]``
     - The commit pointer moves one word at a time. It is reloaded in one
       step only while the write side is in reset or stopped by the core's
       reset status, and the write side tracks it again two of its own
       cycles after the status clears.
     - ``test=lane_reset``, ``test=core_reset``, ``test=marker_loss`` (full
       buffers refuse at least three words), and the own checks of the Gray
       buses
   * - X3
     - Flag array read, ``u_lane[l].u_rx.flags`` (64 flip-flops) through the
       64-to-1 multiplexer to ``u_lane[l].u_core.s1_ctrl``, ``rx_clk_l`` to
       ``core_clk``
     - qualified by the write pointer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.s1_ctrl*]``

       ``set_false_path -hold -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.s1_ctrl*]``
     - The core selects only entries that the synchronized write pointer has
       passed, at least three core cycles after they were written, and an
       entry is not written again until the commit pointer frees it. The
       selected flag is therefore stable when ``s1_ctrl`` captures it.
     - ``test=skew`` (cell for cell against the reference model),
       ``test=marker_loss``, and the own checks of the flag reads
   * - X4
     - Overflow toggle, ``u_lane[l].u_rx.overflow_toggle`` to
       ``u_lane[l].u_core.u_overflow_sync``, ``rx_clk_l`` to ``core_clk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_overflow_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_overflow_sync.sync_stage1*]``
     - One toggle flip-flop per lane. It holds each value for at least one
       lane period (2559.7 ps), which is more than two core periods, so the
       core sees every flip.
     - ``test=marker_loss`` (every lane overflows alone and its count is
       read back, design review S1)
   * - X5
     - Lane reset status, ``u_lane[l].u_rst.reset_stage2`` to
       ``u_lane[l].u_core.u_status_sync``, ``rx_clk_l`` to ``core_clk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_status_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks rx_clk_*]
       -to [get_cells *u_core.u_status_sync.sync_stage1*]``
     - A level from the lane's reset synchronizer. A lane reset lasts at
       least 16 cycles of the slowest functional clock, a lane clock (41 ns),
       far longer than the core needs to see it.
     - ``test=lane_reset`` and ``test=core_reset`` (resets at random
       offsets, design review S4)
   * - X6
     - Core reset status, ``u_core_rst.reset_stage2`` to
       ``u_lane[l].u_rx.u_core_status_sync`` and
       ``u_regs.u_core_status_sync``, ``core_clk`` to ``rx_clk_l`` and
       ``hclk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk]
       -to [get_cells {*u_rx.u_core_status_sync.sync_stage1*
       *u_regs.u_core_status_sync.sync_stage1*}]``

       ``set_false_path -hold -from [get_clocks core_clk]
       -to [get_cells {*u_rx.u_core_status_sync.sync_stage1*
       *u_regs.u_core_status_sync.sync_stage1*}]``
     - A level from the core's reset synchronizer, held for at least 16
       cycles of the slowest functional clock, a lane clock (41 ns).
     - ``test=core_reset`` (an access open at the reset ends with ERROR,
       design review R3)
   * - X7
     - AHB request toggle, ``u_regs.request_toggle`` to
       ``u_regs.u_request_sync``, ``hclk`` to ``core_clk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk]
       -to [get_cells *u_regs.u_request_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks hclk]
       -to [get_cells *u_regs.u_request_sync.sync_stage1*]``
     - One toggle flip-flop. It flips once per access, and again only after
       the synchronized acknowledge has returned.
     - ``test=registers``, ``test=ahb_reset`` (design review S3),
       ``test=core_reset`` (design review R3)
   * - X8
     - AHB acknowledge toggle, ``u_regs.ack_toggle`` to
       ``u_regs.u_ack_sync``, ``core_clk`` to ``hclk``
     - synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk]
       -to [get_cells *u_regs.u_ack_sync.sync_stage1*]``

       ``set_false_path -hold -from [get_clocks core_clk]
       -to [get_cells *u_regs.u_ack_sync.sync_stage1*]``
     - One toggle flip-flop. It flips only in answer to a new request, also
       while the core is in reset.
     - ``test=registers``, ``test=ahb_reset``, ``test=core_reset``
   * - X9
     - Held request, ``u_regs.request_index``, ``request_write`` and
       ``request_data`` (37 bits) to ``core_index``, ``core_write`` and
       ``core_data``, ``hclk`` to ``core_clk``
     - qualified by the request toggle
     - ``set_max_delay 700 -ignore_clock_latency -from [get_cells
       {*u_regs.request_index* *u_regs.request_write* *u_regs.request_data*}]
       -to [get_clocks core_clk]``

       ``set_false_path -hold -from [get_cells {*u_regs.request_index*
       *u_regs.request_write* *u_regs.request_data*}]
       -to [get_clocks core_clk]``
     - The registers load on the edge that flips the request toggle and hold
       until the acknowledge returns. The core copies them on the second core
       edge after the toggle's first synchronizer stage takes the flip, at
       least 1882 ps after launch.
     - ``test=registers`` (every register written and read back),
       ``test=ahb_reset``
   * - X10
     - Held response, ``u_regs.response_data`` and ``response_error``
       (33 bits) to the ``hclk`` registers that return them, ``core_clk`` to
       ``hclk``
     - qualified by the acknowledge toggle
     - ``set_max_delay 700 -ignore_clock_latency -from [get_cells
       {*u_regs.response_data* *u_regs.response_error*}]
       -to [get_clocks hclk]``

       ``set_false_path -hold -from [get_cells {*u_regs.response_data*
       *u_regs.response_error*}] -to [get_clocks hclk]``
     - The registers load only on the edge that flips the acknowledge toggle.
       The ``hclk`` side uses them on the second ``hclk`` edge after the
       acknowledge's first synchronizer stage takes the flip, at least
       4000 ps after launch.
     - ``test=registers``, ``test=core_reset`` (ERROR response)
   * - X11
     - Reset pins ``rx_rst_n[7:0]``, ``core_rst_n`` and ``hresetn`` to the
       asynchronous clear of ``reset_stage1`` and ``reset_stage2`` of their
       reset synchronizers, unclocked
     - reset synchronizer
     - ``set_max_delay 700 -ignore_clock_latency -from [get_ports {rx_rst_n*
       core_rst_n hresetn}]``

       ``set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n
       hresetn}]``
     - A reset is asserted asynchronously and released through the two
       flip-flops of its synchronizer, whose first stage resolves a release
       near a clock edge. With C1 the pins reach nothing else, except that
       from release 2.2 ``hresetn`` also reaches the control port's transfer
       decode through the ``hclk`` side's reset status, under the same bound.
       The bound replaces the recovery check, and no removal check applies.
     - ``test=lane_reset``, ``test=core_reset`` (design review S4),
       ``test=ahb_reset``, ``make reset-check``
   * - X12
     - Interrupt (from release 1.1), ``u_regs.irq_pending`` to
       ``u_regs.u_irq_sync``, ``core_clk`` to ``hclk``
     - synchronizer
     - From release 1.1::

         set_max_delay 700 -ignore_clock_latency \
             -from [get_clocks core_clk] \
             -to [get_cells *u_regs.u_irq_sync.sync_stage1*]

         set_false_path -hold \
             -from [get_clocks core_clk] \
             -to [get_cells *u_regs.u_irq_sync.sync_stage1*]
     - One core flip-flop that holds the OR of the enabled status bits.
       ``irq`` is a level, so a change that the first stage takes one
       ``hclk`` cycle late only delays ``irq`` by that cycle, which the
       interrupt bounds of the specification allow for.
     - ``test=registers``, ``test=core_reset``, ``test=ahb_reset``,
       ``test=marker_loss``, and the own checks of the synchronizers
   * - X13
     - Register page bit of the held request (from release 1.1),
       ``u_regs.request_page`` to ``u_regs.core_page``, ``hclk`` to
       ``core_clk``
     - qualified by the request toggle
     - From release 1.1::

         set_max_delay 700 -ignore_clock_latency \
             -from [get_cells *u_regs.request_page*] \
             -to [get_clocks core_clk]

         set_false_path -hold \
             -from [get_cells *u_regs.request_page*] \
             -to [get_clocks core_clk]
     - Address bit 6 travels with the register index. The page bit loads on
       the edge that flips the request toggle, holds until the acknowledge
       returns, and is copied by the core together with ``core_index``, as
       in X9.
     - ``test=registers`` (the interrupt registers written and read back),
       ``test=ahb_reset``
   * - X14
     - Clearing flag of the request toggle (from release 2.2),
       ``u_regs.request_clearing`` to ``u_regs.u_clearing_sync``, ``hclk``
       to ``core_clk``
     - synchronizer
     - From release 2.2::

         set_max_delay 700 -ignore_clock_latency \
             -from [get_clocks hclk] \
             -to [get_cells *u_regs.u_clearing_sync.sync_stage1*]

         set_false_path -hold \
             -from [get_clocks hclk] \
             -to [get_cells *u_regs.u_clearing_sync.sync_stage1*]
     - One ``hclk`` flip-flop. It rises an edge before the request toggle's
       first clear and falls two edges after its last, and no access is
       launched while it is high, so with the 700 ps bound on this path and
       on X7 the core sees every clear before the flag falls, and every new
       request after it.
     - ``test=core_reset`` and ``test=ahb_reset`` (a one-cycle ``hresetn`` at
       the end of a core reset)

Shift mode (``shift``)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - ID
     - Command
     - Why it holds
     - Shown by
   * - T1
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - The tester raises ``scan_mode``, so every test clock multiplexer
       passes ``scan_clk`` and every reset synchronizer is bypassed.
     - ``make scan-flush``, which shifts every chain with ``scan_mode`` high
   * - T2
     - ``set_case_analysis 1 [get_ports scan_en]``
     - The tester raises ``scan_en`` while it shifts, so every scan
       flip-flop takes its scan input and every clock gate stays open.
     - ``make scan-flush``
   * - T3
     - ``set_case_analysis 0 [get_ports {rx_clk* core_clk hclk}]``
     - The tester stops the functional clocks while it shifts, and the test
       clock multiplexers do not select them.
     - ``make scan-flush``, which keeps the functional clocks running, so a
       multiplexer that let one through would break its chain
   * - T4
     - ``set_case_analysis 1 [get_ports {rx_rst_n* core_rst_n hresetn}]``
     - The tester holds every reset pin high while it shifts, because the
       bypassed reset synchronizers pass the pins straight to the registers.
     - ``make scan-flush``, which holds the reset pins high

Shift mode has no crossing, since ``scan_clk`` is its only clock. Each chain
stays in one clock domain, so no chain crosses between functional domains
either.

Checking this page
------------------

Run the check from the top of the repository::

    make exceptions-check

It reads each mode's constraints in a plain Tcl shell in which the timer's
commands only record what they are given. Loops and variables are therefore
expanded as the timer would expand them, and each exception is printed with
its object queries written out. The check then collects every inline literal
on this page that begins with an exception command and has arguments, under
the heading that names its mode, and compares the two lists command by
command. A command named alone, such as ``set_clock_groups``, is only a
mention. Files that the constraints source from outside the repository are
skipped and named in the output. Both constraint files source the sign-off's
port-budget helpers, which hold no exception.

The release 1.0 check reads inline literals only, so it passes over the
blocks marked "From release 1.1". The release 1.1 constraints and their check
exist only in the patched copy that ``make eco-source`` writes to
``build/eco/src``, and that copy holds no ``doc/``. Check them against this
page from the top of the repository with::

    make eco-source
    make -C build/eco/src exceptions-check EXCEPTIONS_DOC=$PWD/doc/exceptions.rst

The release 1.1 check also takes every command in a block marked with its own
release or an earlier one. A block holds one command a line, continued with a
backslash, and a line that is no exception command fails the check.
