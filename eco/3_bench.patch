diff -ruN a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -33,6 +33,14 @@
   localparam logic [31:0] REG_CELLS_OUT = 32'h18;
   localparam logic [31:0] REG_LOCK_LOSSES = 32'h1C;
   localparam logic [31:0] REG_LANE = 32'h20;
+  localparam logic [31:0] REG_IRQ_STATUS = 32'h40;
+  localparam logic [31:0] REG_IRQ_ENABLE = 32'h44;
+
+  localparam logic [31:0] IRQ_CELL_DROPPED = 32'h0000_0001;
+  localparam logic [31:0] IRQ_LOCK_LOST = 32'h0000_0002;
+  localparam logic [31:0] IRQ_CORE_RESET = 32'h0000_0004;
+  localparam logic [31:0] IRQ_LANES = 32'h0000_FF00;
+  localparam logic [31:0] IRQ_BITS = 32'h0000_FF07;
 
   localparam logic [1:0] KIND_IDLE = 2'd0;
   localparam logic [1:0] KIND_MARKER = 2'd1;
@@ -69,6 +77,7 @@
   wire hreadyout;
   wire [31:0] hrdata;
   wire hresp;
+  wire irq;
   logic scan_clk = 1'b0;
   logic scan_mode = 1'b0;
   logic scan_en = 1'b0;
@@ -110,6 +119,7 @@
     .hreadyout(hreadyout),
     .hrdata(hrdata),
     .hresp(hresp),
+    .irq(irq),
     .scan_clk(scan_clk),
     .scan_mode(scan_mode),
     .scan_en(scan_en),
@@ -835,6 +845,97 @@
     end
   end
 
+  // Interrupt output
+
+  // What the bench knows of the interrupt registers: bits in irq_set are set, bits
+  // outside irq_may are clear, and irq_possible holds the bits whose events can come now
+  logic [31:0] irq_enable_now = IRQ_CORE_RESET;
+  logic [31:0] irq_set = IRQ_CORE_RESET;
+  logic [31:0] irq_may = IRQ_CORE_RESET;
+  logic [31:0] irq_possible = IRQ_BITS & ~IRQ_CORE_RESET;
+  real irq_due = 0.0;
+  bit irq_writing = 1'b0;
+  int irq_checked_high = 0;
+  int irq_checked_low = 0;
+  int irq_failures = 0;
+
+  real hreset_fell_at = -1.0;
+  real hreset_rose_at = 0.0;
+  real hclk_rose_at = 0.0;
+  real core_rose_at = 0.0;
+  int irq_core_reset_edges = 0;
+  int irq_hreset_edges = 0;
+  bit core_reset_acted = 1'b0;
+  bit hreset_acted = 1'b0;
+
+  function automatic void irq_fail(input string message);
+    irq_failures++;
+    if (irq_failures <= 10) fail(message);
+    else errors++;
+  endfunction
+
+  // Check the model from this moment on, and never earlier than already set
+  function automatic void irq_due_after(input real moment);
+    if (moment > irq_due) irq_due = moment;
+  endfunction
+
+  // A status bit is set at the latest at the given moment
+  function automatic void irq_event_seen(input logic [31:0] bits, input real moment);
+    irq_set = irq_set | bits;
+    irq_may = irq_may | bits;
+    irq_due_after(moment + core_period + 3.0 * HCLK_NS);
+  endfunction
+
+  always @(negedge hresetn) hreset_fell_at = $realtime;
+  always @(posedge hresetn) hreset_rose_at = $realtime;
+
+  // A core reset sets CORE_RESET and its enable and clears every other bit
+  always @(negedge core_rst_n) begin
+    irq_set = IRQ_CORE_RESET;
+    irq_may = IRQ_CORE_RESET;
+    irq_enable_now = IRQ_CORE_RESET;
+    irq_due = $realtime + 4.0 * core_period + 3.0 * HCLK_NS;
+  end
+
+  always @(posedge core_clk) begin
+    core_rose_at = $realtime;
+    if (core_rst_n) irq_core_reset_edges = 0;
+    else irq_core_reset_edges++;
+    if (irq_core_reset_edges >= 4) core_reset_acted = 1'b1;
+  end
+
+  always @(posedge hclk) begin
+    hclk_rose_at = $realtime;
+    if (hresetn) irq_hreset_edges = 0;
+    else irq_hreset_edges++;
+    if (irq_hreset_edges >= 4) hreset_acted = 1'b1;
+    irq_may = irq_may | irq_possible;
+
+    // Low from 3 hclk cycles into hresetn, else as the model says once its bounds have
+    // passed. A pin that moves on this edge counts from its own event, so the edge is skipped.
+    if ($isunknown(irq)) begin
+      if (core_reset_acted && hreset_acted) irq_fail("irq unknown after both resets");
+    end else if (!hresetn) begin
+      if (hreset_fell_at > hreset_rose_at && $realtime > hreset_fell_at + 3.0 * HCLK_NS + 0.01 && irq !== 1'b0)
+        irq_fail("irq high more than 3 hclk cycles into hresetn");
+    end else if (hreset_rose_at > hreset_fell_at && $realtime > hreset_rose_at + 6.0 * HCLK_NS + 0.01
+                 && !irq_writing && $realtime > irq_due + 0.01) begin
+      if ((irq_set & irq_enable_now) != 0) begin
+        irq_checked_high++;
+        if (irq !== 1'b1) irq_fail($sformatf("irq low with IRQ_STATUS bits 0x%0h set and enabled", irq_set & irq_enable_now));
+      end else if (((irq_may | irq_possible) & irq_enable_now) == 0) begin
+        irq_checked_low++;
+        if (irq !== 1'b0) irq_fail($sformatf("irq high with IRQ_ENABLE 0x%0h and no enabled bit set", irq_enable_now));
+      end
+    end
+  end
+
+  // irq comes straight from an hclk register
+  always @(irq) begin
+    if (core_reset_acted && hreset_acted && $realtime != hclk_rose_at)
+      irq_fail("irq changed between rising edges of hclk");
+  end
+
   // AHB master
 
   localparam int AHB_WAIT_LIMIT = 400;
@@ -918,6 +1019,56 @@
     fail($sformatf("read of 0x%0h still ERROR after 20 attempts", addr));
   endtask
 
+  // Interrupt register access
+
+  // The new value holds on irq from one hclk cycle after the write completes
+  task automatic irq_write(input logic [31:0] addr, input logic [31:0] data);
+    irq_writing = 1'b1;
+    reg_write(addr, data);
+    if (addr[2]) begin
+      irq_enable_now = data & IRQ_BITS;
+    end else begin
+      irq_set = irq_set & ~data;
+      irq_may = irq_may & ~data;
+    end
+    irq_due_after($realtime + HCLK_NS);
+    irq_writing = 1'b0;
+  endtask
+
+  // Read a counter until the field under mask leaves its start value. The status bit
+  // is set by then, so irq may take one core cycle and three hclk cycles more.
+  task automatic irq_wait_count(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] start_value,
+                                input logic [31:0] bits, input real limit_ns, output bit moved);
+    logic [31:0] value;
+    real give_up;
+    give_up = $realtime + limit_ns;
+    moved = 1'b0;
+    while (!moved && $realtime < give_up) begin
+      reg_read(addr, value);
+      moved = ((value ^ start_value) & mask) != 32'h0;
+    end
+    if (moved) irq_event_seen(bits, $realtime);
+  endtask
+
+  // Read IRQ_STATUS, and take the value as what the bench knows of it
+  task automatic irq_expect_status(input logic [31:0] value, input string name);
+    reg_expect(REG_IRQ_STATUS, value, name);
+    irq_may = value | irq_possible;
+    irq_event_seen(value, $realtime);
+  endtask
+
+  task automatic wait_lock(input real limit_ns);
+    logic [31:0] status;
+    real give_up;
+    give_up = $realtime + limit_ns;
+    do reg_read(REG_STATUS, status); while (status[0] !== 1'b1 && $realtime < give_up);
+    if (status[0] !== 1'b1) fail($sformatf("lanes not locked after %0.0f ns", limit_ns));
+  endtask
+
+  function automatic real next_core_edge(input real moment);
+    return core_rose_at + $ceil((moment - core_rose_at) / core_period) * core_period;
+  endfunction
+
   // Timing helpers
 
   task automatic wait_until(input real moment);
@@ -1171,6 +1322,8 @@
 
   task automatic finish_run();
     $display("delivered per channel: %0d %0d %0d %0d", delivered_on[0], delivered_on[1], delivered_on[2], delivered_on[3]);
+    $display("irq checked high in %0d and low in %0d hclk cycles", irq_checked_high, irq_checked_low);
+    if (irq_checked_high + irq_checked_low == 0) fail("irq never checked");
     if (errors == 0) begin
       $display("test %s finished at %0.1f ns", test_name, $realtime);
       $display("BENCH PASS");
@@ -1398,6 +1551,36 @@
     final_checks();
   endtask
 
+  // Interrupt checks in the core reset test
+
+  task automatic irq_mask_all();
+    $display("%0.1f ns:   every interrupt masked, so that the core reset raises irq", $realtime);
+    irq_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // RX_ENABLE was cleared while locked, after LOCK_LOSSES was written 0x11110004
+  task automatic irq_before_idle_reset();
+    logic [31:0] status;
+    $display("%0.1f ns:   LOCK_LOST set by RX_ENABLE, masked with CORE_RESET before the reset", $realtime);
+    reg_expect(REG_LOCK_LOSSES, 32'h1111_0005, "LOCK_LOSSES after RX_ENABLE was cleared while locked");
+    reg_read(REG_IRQ_STATUS, status);
+    if ((status & ~IRQ_CELL_DROPPED) !== (IRQ_LOCK_LOST | IRQ_CORE_RESET))
+      fail($sformatf("IRQ_STATUS 0x%08h after RX_ENABLE was cleared while locked", status));
+
+    // no markers and RX_ENABLE low: no more events
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_CELL_DROPPED | IRQ_CORE_RESET);
+    irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS before the core reset");
+    irq_write(REG_IRQ_ENABLE, IRQ_BITS & ~(IRQ_LOCK_LOST | IRQ_CORE_RESET));
+  endtask
+
+  task automatic irq_after_core_reset();
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after a core reset");
+    reg_expect(REG_IRQ_ENABLE, IRQ_CORE_RESET, "IRQ_ENABLE after a core reset");
+    if (irq !== 1'b1) fail("irq low after a core reset");
+    irq_possible = IRQ_BITS & ~IRQ_CORE_RESET;
+  endtask
+
   // Test: core resets
 
   // ERROR while the core is still seen in reset, otherwise performed
@@ -1444,6 +1627,55 @@
     close_after_clearing();
   endtask
 
+  // Read of SCRATCH open at a core reset. For a read that the core must have
+  // performed, core_rst_n falls while hclk is low before the third data-phase edge,
+  // 3.2 to 4.1 core cycles after the request leaves. The core takes and performs the
+  // read by the fourth core edge after the request leaves, and the reset acts from
+  // the third core edge after the fall, more than five cycles after it. The answer
+  // still needs two synchronizer edges and its register in hclk, so an ERROR caused
+  // by the reset would show in hresp.
+  task automatic core_reset_with_read_open(input bit performed);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic resp;
+    real launched;
+    real asserted;
+    string answer;
+    $display("%0.1f ns: core reset with a read pending", $realtime);
+    value = 32'(random64()) | 32'h8000_0001;
+    reg_write(REG_SCRATCH, value);
+    ahb_begin(1'b0, REG_SCRATCH, '0);
+    launched = ahb_address_time + HCLK_NS;
+
+    // assert late, or anywhere from just before the first data-phase edge
+    if (performed) wait_until(launched + 2.0 * HCLK_NS - 1.0 + 0.9 * random_real());
+    else wait_until(launched - 0.5 + (2.0 * HCLK_NS - 0.5) * random_real());
+    asserted = $realtime;
+    core_reset_assert();
+    ahb_end(data, resp);
+    if (resp === 1'b1) answer = "ERROR";
+    else answer = "OKAY";
+    $display("%0.1f ns:   core reset %0.3f ns after the address phase, read answered %s", $realtime,
+             asserted - ahb_address_time, answer);
+
+    // accept ERROR, or OKAY with the value from before the reset
+    if (performed && resp !== 1'b0)
+      fail("read performed by the core before its reset answered ERROR");
+    if (asserted < launched - 0.05 && resp !== 1'b1)
+      fail("read open at core reset, and not yet passed to the core, answered OKAY");
+    if (resp === 1'b0 && data !== value)
+      fail($sformatf("read open at core reset answered OKAY with 0x%08h, SCRATCH was 0x%08h", data, value));
+
+    // check that the reset cleared SCRATCH
+    wait_until(asserted + RESET_MIN_NS + 40.0 * random_real());
+    core_reset_release();
+    #(40.0);
+    reg_read_retry(REG_SCRATCH, data);
+    if (data !== 32'h0) fail($sformatf("SCRATCH 0x%08h after a core reset with a read pending", data));
+    close_after_clearing();
+    wait_recovered(5000.0);
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
     logic resp;
@@ -1457,6 +1689,7 @@
     wait_delivered(300, 5000.0);
 
     // mid-traffic at a write pointer with many set bits
+    irq_mask_all();
     wait_write_pointer(0, 125, 2000.0);
     wait_clock_offset(2);
     core_reset_in_traffic("at lane 0 write pointer 126");
@@ -1503,6 +1736,9 @@
       wait_recovered(5000.0);
     end
 
+    // read pending in the core, once performed and twice either way
+    for (int k = 0; k < 3; k++) core_reset_with_read_open(k == 0);
+
     // core reset while idle, then every written register read back
     $display("%0.1f ns: core reset while idle", $realtime);
     stop_traffic();
@@ -1516,6 +1752,7 @@
     for (int l = 0; l < LANES; l++) reg_write(REG_LANE + 4 * l, 32'h2222_0000 + l);
     reg_write(REG_SCRATCH, 32'h3333_4444);
     reg_write(REG_CONTROL, 32'h0);
+    irq_before_idle_reset();
     repeat (20) @(posedge hclk);
     wait_clock_offset(random_below(2));
     core_reset_assert();
@@ -1530,6 +1767,7 @@
     reg_expect(REG_CELLS_OUT, 32'h0, "CELLS_OUT");
     reg_expect(REG_LOCK_LOSSES, 32'h0, "LOCK_LOSSES");
     for (int l = 0; l < LANES; l++) reg_expect(REG_LANE + 4 * l, 32'h0, $sformatf("LANE_%0d", l));
+    irq_after_core_reset();
     close_disruption();
     start_markers(128);
     start_traffic(100000);
@@ -1553,6 +1791,38 @@
     if (hrdata !== 32'd0) fail($sformatf("hrdata is %h after hresetn, not 0", hrdata));
   endtask
 
+  // Interrupt registers across hresetn, with the traffic drained and the lanes locked
+  task automatic irq_across_hreset();
+    int lane;
+    $display("%0.1f ns: hresetn with CORE_RESET set and enabled", $realtime);
+    irq_possible = '0;
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS before hresetn");
+    irq_write(REG_IRQ_ENABLE, 32'h0000_5A06);
+    hresetn = 1'b0;
+    #(RESET_MIN_NS + 20.0 * random_real());
+    hreset_release_and_wait();
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after hresetn");
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_5A06, "IRQ_ENABLE after hresetn");
+
+    // a lock loss in hresetn shows on irq once hresetn is over
+    irq_write(REG_IRQ_STATUS, IRQ_CORE_RESET);
+    expect_locked("before the lane reset in hresetn");
+    lane = random_below(LANES);
+    $display("%0.1f ns: lane %0d reset during hresetn, LOCK_LOST enabled", $realtime, lane);
+    hresetn = 1'b0;
+    #(4.0 * HCLK_NS);
+    rx_rst_n[lane] = 1'b0;
+    irq_event_seen(IRQ_LOCK_LOST, $realtime + 4.0 * core_period);
+    #(RESET_MIN_NS);
+    rx_rst_n[lane] = 1'b1;
+    #(20.0 * random_real());
+    hreset_release_and_wait();
+    irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS after a lane reset during hresetn");
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_5A06, "IRQ_ENABLE after the second hresetn");
+    irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+    wait_lock(2000.0);
+  endtask
+
   task automatic test_ahb_reset();
     logic [31:0] data;
     logic resp;
@@ -1618,6 +1888,59 @@
 
     drain();
     final_checks();
+    irq_across_hreset();
+  endtask
+
+  // Interrupt checks in the marker loss test
+
+  // Enable only the leader's LANE_OVERFLOW before another lane's clock stops
+  task automatic irq_before_clock_stop(input int leader, input int stopped, output logic [31:0] leader_count);
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_BITS);
+    irq_write(REG_IRQ_ENABLE, 32'h100 << leader);
+    reg_read(REG_LANE + 4 * leader, leader_count);
+    irq_possible = IRQ_LOCK_LOST | (IRQ_LANES & ~(32'h100 << stopped));
+  endtask
+
+  // Read the leader's count through the stop, which keeps its length
+  task automatic irq_watch_clock_stop(input int leader, input logic [31:0] leader_count, input real stop_ns);
+    real resume_at;
+    bit moved;
+    resume_at = $realtime + stop_ns;
+    irq_wait_count(REG_LANE + 4 * leader, 32'hFFFF_0000, leader_count, 32'h100 << leader, stop_ns - 20.0, moved);
+    if (!moved) fail($sformatf("lane %0d counted no overflow while the clock was stopped", leader));
+    wait_until(resume_at);
+  endtask
+
+  task automatic irq_after_clock_stop(input int leader, input int stopped);
+    logic [31:0] status;
+    irq_possible = '0;
+    reg_read(REG_IRQ_STATUS, status);
+    if (status[8 + leader] !== 1'b1 || status[8 + stopped] !== 1'b0 || (status & ~IRQ_LANES) !== IRQ_LOCK_LOST)
+      fail($sformatf("IRQ_STATUS 0x%08h after lane %0d stopped and lane %0d overflowed", status, stopped, leader));
+    irq_write(REG_IRQ_STATUS, IRQ_BITS);
+  endtask
+
+  // A lone lane overflows with its own bit and LOCK_LOST masked and every other bit enabled
+  task automatic lone_lane_overflow_masked(input int lane);
+    logic [31:0] lane_bit;
+    lane_bit = 32'h100 << lane;
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_BITS);
+    irq_write(REG_IRQ_ENABLE, IRQ_BITS & ~(lane_bit | IRQ_LOCK_LOST));
+    irq_possible = lane_bit | IRQ_LOCK_LOST;
+    lone_lane_overflow(lane);
+    irq_possible = '0;
+    irq_expect_status(lane_bit | IRQ_LOCK_LOST, $sformatf("IRQ_STATUS after lane %0d overflowed", lane));
+
+    // enable the set bit, then clear the two bits one at a time
+    irq_write(REG_IRQ_ENABLE, lane_bit);
+    irq_write(REG_IRQ_STATUS, lane_bit);
+    irq_expect_status(IRQ_LOCK_LOST, $sformatf("IRQ_STATUS after clearing lane %0d", lane));
+    irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+
+    // irq stays low through later events
+    irq_write(REG_IRQ_ENABLE, 32'h0);
   endtask
 
   // Test: markers withheld, a long lane reset, paused lanes and RX_ENABLE
@@ -1671,6 +1994,7 @@
     int leader;
     int least;
     bit held_seen;
+    logic [31:0] leader_count;
     overflow_possible = 1'b1;
     power_up();
     queue_count = 8;
@@ -1742,11 +2066,12 @@
       // stop a lane clock: the leader fills first and must count it
       lane = (leader + 1 + random_below(LANES - 1)) % LANES;
       $display("%0.1f ns: lane %0d clock stopped for 110 words", $realtime, lane);
+      irq_before_clock_stop(leader, lane, leader_count);
       @(negedge rx_clk[lane]);
       #(0.1);
       lane_pause[lane] = 1'b1;
       open_disruption(lane_pos_now[lane] + 2);
-      #(110 * lane_period[lane]);
+      irq_watch_clock_stop(leader, leader_count, 110 * lane_period[lane]);
       lane_pause[lane] = 1'b0;
       #(2.0 * lane_period[lane]);
       end_hard_window(lane_pos_now[lane] - 2);
@@ -1759,11 +2084,12 @@
       if (lane_after[lane][31:16] != lane_before[lane][31:16]) fail($sformatf("stopped lane %0d counted an overflow", lane));
       expect_locked("after the stopped lane");
       expect_lock_losses();
+      irq_after_clock_stop(leader, lane);
     end
 
     // each lane alone until it overflows
     first = random_below(LANES);
-    for (int k = 0; k < LANES; k++) lone_lane_overflow((first + 3 * k) % LANES);
+    for (int k = 0; k < LANES; k++) lone_lane_overflow_masked((first + 3 * k) % LANES);
 
     // overflow again until the odd lanes have their toggle set and the even lanes clear
     for (int l = 0; l < LANES; l++) begin
@@ -1811,6 +2137,38 @@
     reg_expect(REG_CELLS_IN, 32'(CASE_CELLS), "CELLS_IN");
   endtask
 
+  // Interrupt checks in the stall test
+
+  task automatic irq_drops_enabled();
+    $display("%0.1f ns: CELL_DROPPED alone enabled", $realtime);
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_BITS);
+    irq_write(REG_IRQ_ENABLE, IRQ_CELL_DROPPED);
+  endtask
+
+  // Full slices drop the next cells: the first read that shows a drop bounds irq
+  task automatic irq_wait_drop();
+    bit moved;
+    irq_wait_count(REG_CELLS_DROPPED, 32'hFFFF_FFFF, 32'h0, IRQ_CELL_DROPPED, 2000.0, moved);
+    if (!moved) fail("no cell dropped into full slices");
+  endtask
+
+  // Cells are still dropped; the status must not show through the mask
+  task automatic irq_drops_masked();
+    irq_write(REG_IRQ_ENABLE, 32'h0);
+    irq_expect_status(IRQ_CELL_DROPPED, "IRQ_STATUS while cells are dropped");
+  endtask
+
+  // No cell arrives any more
+  task automatic irq_drops_cleared();
+    irq_possible = '0;
+    irq_expect_status(IRQ_CELL_DROPPED, "IRQ_STATUS after the drops");
+    irq_write(REG_IRQ_ENABLE, IRQ_CELL_DROPPED);
+    irq_write(REG_IRQ_STATUS, IRQ_CELL_DROPPED);
+    irq_expect_status(32'h0, "IRQ_STATUS after CELL_DROPPED was cleared");
+    irq_possible = IRQ_CELL_DROPPED;
+  endtask
+
   // Test: stalled channels
 
   task automatic test_stall();
@@ -1820,6 +2178,7 @@
     drops_allowed = 1'b1;
     exact_drops = 1'b1;
     power_up();
+    irq_drops_enabled();
     queue_count = 4;
     start_markers(128);
     start_traffic(100000);
@@ -1840,6 +2199,7 @@
 
     // every channel stalled: slices fill to 128, then cells are dropped
     $display("%0.1f ns: every channel stalled", $realtime);
+    irq_possible = IRQ_CELL_DROPPED;
     for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_LOW;
     even_fill = 1'b1;
 
@@ -1854,15 +2214,18 @@
     if (least_choices < 400) fail($sformatf("only %0d cells placed while every channel was stalled", least_choices));
     even_fill = 1'b0;
     least_choice = 1'b0;
+    irq_wait_drop();
     wait_cells_sent(cells_sent + 150, 5000.0);
     reg_read(REG_CELLS_DROPPED, dropped);
     $display("%0.1f ns:   CELLS_DROPPED %0d", $realtime, dropped);
     if (dropped < 32'd140) fail($sformatf("CELLS_DROPPED %0d after 150 cells into full slices", dropped));
     for (int s = 0; s < SLICES; s++) if (max_fill[s] != 128) fail($sformatf("fill%0d peaked at %0d", s, max_fill[s]));
+    irq_drops_masked();
 
     // stop the lanes, then release: every slice drains one beat a cycle, less the held cell's two writes
     stop_traffic();
     #(300.0);
+    irq_drops_cleared();
     @(negedge core_clk);
     for (int s = 0; s < SLICES; s++) begin
       beats_before[s] = beats_on[s];
@@ -1908,6 +2271,7 @@
     if (data[24] !== 1'b0 || data[23:16] !== 8'h00 || data[0] !== 1'b0) fail($sformatf("STATUS 0x%08h after power-up", data));
     for (int r = 0; r < 4; r++) reg_expect(REG_CELLS_IN + 4 * r, 32'h0, "counter");
     for (int l = 0; l < LANES; l++) reg_expect(REG_LANE + 4 * l, 32'h0, $sformatf("LANE_%0d", l));
+    irq_after_power_up();
 
     // read and write
     $display("%0.1f ns: read and write", $realtime);
@@ -1941,7 +2305,7 @@
       ahb_access(1'b1, REG_SCRATCH + offset, 32'hDEAD_1000 + offset, data, resp);
       if (resp !== 1'b1) fail($sformatf("write at 0x%0h answered OKAY", REG_SCRATCH + offset));
     end
-    for (int address = 32'h40; address < 32'h100; address += 32'h24) begin
+    for (int address = 32'h48; address < 32'h100; address += 32'h24) begin
       ahb_access(1'b1, address, 32'hDEAD_2000, data, resp);
       if (resp !== 1'b1) fail($sformatf("write at unmapped 0x%0h answered OKAY", address));
       ahb_access(1'b0, address, '0, data, resp);
@@ -1949,6 +2313,8 @@
     end
     reg_expect(REG_SCRATCH, 32'hCAFE_0001, "SCRATCH after refused writes");
     for (int r = 0; r < 4; r++) reg_expect(REG_CELLS_IN + 4 * r, 32'h0, "counter after refused writes");
+    irq_refused_accesses();
+    irq_read_write();
 
     // IDLE and BUSY get zero-wait OKAY; nothing starts while hready is low
     $display("%0.1f ns: IDLE, BUSY and hready low", $realtime);
@@ -2049,6 +2415,223 @@
     $display("%0.1f ns:   CELLS_OUT rose by %0d; %0d to %0d cells left after the write", $realtime, data - 32'h0010_0000, after_answer, after_address);
     if (data < 32'h0010_0000 + after_answer || data > 32'h0010_0000 + after_address)
       fail($sformatf("CELLS_OUT 0x%08h after a write in traffic", data));
+
+    irq_rx_enable_lock_loss();
+    irq_meetings();
+  endtask
+
+  // Interrupt registers in the registers test
+
+  task automatic irq_after_power_up();
+    $display("%0.1f ns: interrupt registers and irq after power-up", $realtime);
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after power-up");
+    reg_expect(REG_IRQ_ENABLE, IRQ_CORE_RESET, "IRQ_ENABLE after power-up");
+    if (irq !== 1'b1) fail("irq low after power-up");
+  endtask
+
+  // Refused accesses change neither register: CORE_RESET stays set and enabled
+  task automatic irq_refused_accesses();
+    logic [31:0] data;
+    logic resp;
+    logic [31:0] unmapped [8];
+    unmapped = '{32'h48, 32'h4C, 32'h50, 32'h58, 32'h60, 32'hC0, 32'hC4, 32'hFFFF_FF48};
+    $display("%0.1f ns: ERROR responses around the interrupt registers", $realtime);
+
+    // no markers yet, so no event can set a status bit
+    irq_possible = '0;
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2) continue;
+      for (int r = 0; r < 2; r++) begin
+        ahb_access(1'b1, REG_IRQ_STATUS + 4 * r, 32'hFFFF_FFFF, data, resp, 3'(size));
+        if (resp !== 1'b1) fail($sformatf("write of size %0d at 0x%0h answered OKAY", size, REG_IRQ_STATUS + 4 * r));
+        ahb_access(1'b0, REG_IRQ_STATUS + 4 * r, '0, data, resp, 3'(size));
+        if (resp !== 1'b1) fail($sformatf("read of size %0d at 0x%0h answered OKAY", size, REG_IRQ_STATUS + 4 * r));
+      end
+    end
+    for (int offset = 1; offset < 8; offset++) begin
+      if (offset == 4) continue;
+      ahb_access(1'b1, REG_IRQ_STATUS + offset, 32'hFFFF_FFFF, data, resp);
+      if (resp !== 1'b1) fail($sformatf("write at 0x%0h answered OKAY", REG_IRQ_STATUS + offset));
+    end
+    foreach (unmapped[i]) begin
+      ahb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, resp);
+      if (resp !== 1'b1) fail($sformatf("write at unmapped 0x%0h answered OKAY", unmapped[i]));
+      ahb_access(1'b0, unmapped[i], '0, data, resp);
+      if (resp !== 1'b1) fail($sformatf("read at unmapped 0x%0h answered OKAY", unmapped[i]));
+    end
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after refused writes");
+    reg_expect(REG_IRQ_ENABLE, IRQ_CORE_RESET, "IRQ_ENABLE after refused writes");
+    reg_expect(REG_SCRATCH, 32'hCAFE_0001, "SCRATCH after refused writes near the interrupt registers");
+  endtask
+
+  task automatic irq_read_write();
+    logic [31:0] patterns [5];
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678, 32'h0000_0004};
+    $display("%0.1f ns: interrupt registers read and written", $realtime);
+
+    // writing 0 leaves a bit
+    irq_write(REG_IRQ_STATUS, ~IRQ_CORE_RESET);
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after writing 0 to CORE_RESET");
+
+    // irq follows the enable of CORE_RESET, and an enable write leaves the status
+    foreach (patterns[i]) begin
+      irq_write(REG_IRQ_ENABLE, patterns[i]);
+      reg_expect(REG_IRQ_ENABLE, patterns[i] & IRQ_BITS, "IRQ_ENABLE");
+      irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after an IRQ_ENABLE write");
+    end
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL after IRQ_ENABLE writes");
+
+    // writes elsewhere leave the status
+    reg_write(REG_LANE, IRQ_BITS);
+    reg_write(REG_LANE, 32'h0);
+    reg_write(REG_CELLS_IN, IRQ_BITS);
+    reg_write(REG_CELLS_IN, 32'h0);
+    irq_expect_status(IRQ_CORE_RESET, "IRQ_STATUS after writes to other registers");
+
+    // address bits 31:8 are ignored
+    reg_expect(32'hFFFF_FF40, IRQ_CORE_RESET, "IRQ_STATUS at 0xFFFFFF40");
+    irq_write(32'h1234_5644, IRQ_LANES | IRQ_CELL_DROPPED);
+    reg_expect(REG_IRQ_ENABLE, IRQ_LANES | IRQ_CELL_DROPPED, "IRQ_ENABLE written at 0x12345644");
+    irq_write(REG_IRQ_ENABLE, IRQ_CORE_RESET);
+
+    // writing 1 clears, and enabling every bit raises nothing
+    irq_write(32'hABCD_EF40, IRQ_CORE_RESET);
+    irq_expect_status(32'h0, "IRQ_STATUS after CORE_RESET was cleared");
+    irq_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    irq_expect_status(32'h0, "IRQ_STATUS after every bit was enabled");
+  endtask
+
+  // RX_ENABLE cleared while locked is a lock loss. The write takes effect before it
+  // completes, and the loss is counted within three core cycles of it.
+  task automatic irq_rx_enable_lock_loss();
+    logic [31:0] losses;
+    $display("%0.1f ns: RX_ENABLE cleared while locked, LOCK_LOST enabled", $realtime);
+    start_markers(64);
+    expect_locked("before RX_ENABLE is cleared");
+    reg_read(REG_LOCK_LOSSES, losses);
+    irq_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST);
+    irq_possible = IRQ_LOCK_LOST;
+    reg_write(REG_CONTROL, 32'h0);
+    irq_event_seen(IRQ_LOCK_LOST, $realtime + 3.0 * core_period);
+    reg_expect(REG_LOCK_LOSSES, losses + 32'd1, "LOCK_LOSSES after RX_ENABLE was cleared while locked");
+    irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS after RX_ENABLE was cleared while locked");
+
+    // cleared again while not locked: no loss
+    reg_write(REG_CONTROL, 32'h0);
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+    irq_expect_status(32'h0, "IRQ_STATUS after LOCK_LOST was cleared");
+    reg_expect(REG_LOCK_LOSSES, losses + 32'd1, "LOCK_LOSSES after RX_ENABLE was cleared while not locked");
+
+    $display("%0.1f ns: RX_ENABLE cleared while locked, LOCK_LOST masked", $realtime);
+    reg_write(REG_CONTROL, 32'h1);
+    wait_lock(2000.0);
+    irq_write(REG_IRQ_ENABLE, IRQ_BITS & ~IRQ_LOCK_LOST);
+    irq_possible = IRQ_LOCK_LOST;
+    reg_write(REG_CONTROL, 32'h0);
+    reg_expect(REG_LOCK_LOSSES, losses + 32'd2, "LOCK_LOSSES after RX_ENABLE was cleared with LOCK_LOST masked");
+    irq_possible = '0;
+    irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS with LOCK_LOST masked");
+
+    // enable the set bit, write 0 to it, then clear it
+    irq_write(REG_IRQ_ENABLE, IRQ_BITS);
+    irq_write(REG_IRQ_STATUS, ~IRQ_LOCK_LOST);
+    irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS after writing 0 to LOCK_LOST");
+    irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+    irq_expect_status(32'h0, "IRQ_STATUS after LOCK_LOST was cleared");
+    reg_write(REG_CONTROL, 32'h1);
+    wait_lock(2000.0);
+  endtask
+
+  // Start a write at a fixed phase of hclk to core_clk, and reset a lane just before a
+  // chosen core edge, so that each step moves the lock loss by exactly one core cycle
+  task automatic write_with_lane_reset(input logic [31:0] addr, input logic [31:0] data, input int lane,
+                                       input int step, output real reset_at);
+    logic [31:0] unused;
+    logic resp;
+    real address_at;
+    real edge_after;
+    do begin
+      @(posedge hclk);
+      address_at = $realtime + HCLK_NS;
+      edge_after = next_core_edge(address_at) - address_at;
+    end while (edge_after < 0.45 || edge_after > 0.6);
+    reset_at = address_at + edge_after + (step - 1) * core_period - 0.25;
+    fork
+      ahb_access(1'b1, addr, data, unused, resp);
+      begin
+        wait_until(reset_at);
+        rx_rst_n[lane] = 1'b0;
+        if (irq_enable_now[1]) irq_event_seen(IRQ_LOCK_LOST, reset_at + 4.0 * core_period);
+      end
+    join
+    if (resp !== 1'b0) fail($sformatf("write of 0x%0h answered ERROR", addr));
+    wait_until(reset_at + RESET_MIN_NS);
+    rx_rst_n[lane] = 1'b1;
+  endtask
+
+  // A lane reset pin drops lock a fixed number of core cycles later, and its loss is
+  // counted within four core cycles. Steps one core cycle apart move the loss across
+  // the cycle in which a write is performed. Writing LOCK_LOSSES finds the first step
+  // whose loss counts after the write; the step before it meets the write.
+  localparam int MEET_STEPS = 8;
+
+  task automatic irq_meet_sweep(input bit clearing, output int first_after);
+    logic [31:0] losses;
+    logic [31:0] written;
+    logic [31:0] status;
+    real reset_at;
+    bit after [MEET_STEPS];
+    string outcome;
+    outcome = "";
+    for (int step = 0; step < MEET_STEPS; step++) begin
+      wait_lock(2000.0);
+      reg_read(REG_LOCK_LOSSES, losses);
+      written = 32'h0000_1000 * (step + 1);
+      if (clearing) begin
+        write_with_lane_reset(REG_IRQ_STATUS, IRQ_LOCK_LOST, random_below(LANES), step, reset_at);
+        reg_read(REG_IRQ_STATUS, status);
+        after[step] = status[1];
+        reg_expect(REG_LOCK_LOSSES, losses + 32'd1, "LOCK_LOSSES after a lane reset");
+      end else begin
+        irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+        write_with_lane_reset(REG_LOCK_LOSSES, written, random_below(LANES), step, reset_at);
+        reg_read(REG_LOCK_LOSSES, losses);
+        after[step] = (losses == written + 32'd1);
+        if (losses != written && losses != written + 32'd1)
+          fail($sformatf("LOCK_LOSSES 0x%08h after writing 0x%08h with one loss", losses, written));
+        irq_expect_status(IRQ_LOCK_LOST, "IRQ_STATUS after a LOCK_LOSSES write met by a loss");
+      end
+      outcome = {outcome, after[step] ? "1" : "0"};
+    end
+
+    // a single step from 0 to 1 inside the sweep
+    first_after = MEET_STEPS;
+    for (int step = MEET_STEPS - 1; step >= 0 && after[step]; step--) first_after = step;
+    for (int step = 0; step < first_after; step++) if (after[step]) first_after = -1;
+    if (first_after <= 0 || first_after >= MEET_STEPS)
+      fail($sformatf("sweep outcome %s does not step once from 0 to 1", outcome));
+    $display("%0.1f ns:   steps 0 to %0d: %s, first 1 at step %0d", $realtime, MEET_STEPS - 1, outcome, first_after);
+  endtask
+
+  task automatic irq_meetings();
+    int counted_after;
+    int kept_from;
+
+    $display("%0.1f ns: lane resets stepped across a LOCK_LOSSES write (1: the loss counts after the write)", $realtime);
+    irq_possible = '0;
+    irq_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST);
+    irq_meet_sweep(1'b0, counted_after);
+
+    $display("%0.1f ns: lane resets stepped across a write that clears LOCK_LOST (1: the bit stays set)", $realtime);
+    irq_write(REG_IRQ_ENABLE, IRQ_BITS & ~IRQ_LOCK_LOST);
+    irq_possible = IRQ_LOCK_LOST;
+    irq_meet_sweep(1'b1, kept_from);
+    if (kept_from != counted_after - 1)
+      fail($sformatf("LOCK_LOST kept from step %0d, but the loss meets the write at step %0d", kept_from, counted_after - 1));
+    irq_possible = '0;
+    irq_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+    irq_expect_status(32'h0, "IRQ_STATUS after the sweeps");
   endtask
 
   // Test: sequence numbers across the wrap
diff -ruN a/tests/pbuf_ports.svh b/tests/pbuf_ports.svh
--- a/tests/pbuf_ports.svh
+++ b/tests/pbuf_ports.svh
@@ -56,6 +56,7 @@
     .hreadyout  (hreadyout),
     .hrdata     (hrdata),
     .hresp      (hresp),
+    .irq        (irq),
     .scan_clk   (scan_clk),
     .scan_mode  (scan_mode),
     .scan_en    (scan_en),
diff -ruN a/tests/reset_check/reset_check_tb.sv b/tests/reset_check/reset_check_tb.sv
--- a/tests/reset_check/reset_check_tb.sv
+++ b/tests/reset_check/reset_check_tb.sv
@@ -9,8 +9,8 @@
   localparam real HCLK_NS = 2.0;
   localparam real RESET_NS = 16 * LANE_NS;
   localparam int CHECK_CYCLES = 1000;
-  localparam int CONTROLS = 14;
-  localparam int REGISTERS = 16;
+  localparam int CONTROLS = 15;
+  localparam int REGISTERS = 18;
   localparam int READ_LIMIT = 100;
 
   logic [7:0] rx_clk = '0;
@@ -45,6 +45,7 @@
   wire hreadyout;
   wire [31:0] hrdata;
   wire hresp;
+  wire irq;
   wire [16:0] scan_out;
 
   logic [7:0] control [CONTROLS];
@@ -74,6 +75,7 @@
     end
     control[12] = {7'd0, hreadyout};
     control[13] = {7'd0, hresp};
+    control[14] = {7'd0, irq};
   end
 
   initial begin
@@ -84,6 +86,7 @@
     end
     control_name[12] = "hreadyout";
     control_name[13] = "hresp";
+    control_name[14] = "irq";
   end
 
   // Read one register. hready is tied high, so a transfer starts only while the port is idle.
@@ -108,6 +111,8 @@
   function automatic string register_name(int index);
     string names [8] = '{"ID", "CONTROL", "STATUS", "SCRATCH", "CELLS_IN", "CELLS_DROPPED", "CELLS_OUT", "LOCK_LOSSES"};
     if (index < 8) return names[index];
+    if (index == 16) return "IRQ_STATUS";
+    if (index == 17) return "IRQ_ENABLE";
     return $sformatf("LANE_%0d", index - 8);
   endfunction
 
diff -ruN a/tests/scan_flush/scan_flush_tb.sv b/tests/scan_flush/scan_flush_tb.sv
--- a/tests/scan_flush/scan_flush_tb.sv
+++ b/tests/scan_flush/scan_flush_tb.sv
@@ -52,6 +52,7 @@
   wire hreadyout;
   wire [31:0] hrdata;
   wire hresp;
+  wire irq;
 
   logic stream [CHAINS][];
   logic [CHAINS-1:0] seen [];
