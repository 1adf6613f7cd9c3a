// Channel port at a core reset

`timescale 1ns/1fs

module port_reset_tb;

  localparam real CORE_NS = 0.941176;
  localparam real SLOW_LANE_NS = 2.560256;
  localparam real RESET_NS = 16 * SLOW_LANE_NS;
  localparam int STAGE_ENTRIES = 4;

  // The pin passes the reset synchronizer and two flops, so the slice's
  // synchronous reset acts at the third rising edge after the pin falls.
  localparam int RESET_LATENCY = 3;

  localparam int WAIT_LIMIT = 2000;
  localparam int REPORT_LIMIT = 20;

  typedef enum {READY_FIXED, READY_PATTERN, READY_RANDOM} ready_mode_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic half_valid = 1'b0;
  logic half_last = 1'b0;
  logic [255:0] half_data = '0;
  logic ch_ready = 1'b0;

  wire core_status_n;
  wire slice_rst_n;
  wire can_take;
  wire drain_done;
  wire [255:0] ch_data;
  wire ch_valid;
  wire ch_tag;
  wire cell_out;

  ready_mode_t ready_mode = READY_FIXED;
  int ready_step = 0;
  int cells_wanted = 0;
  int send_percent = 100;
  int cell_number = 0;
  logic can_take_seen = 1'b0;

  logic [256:0] expected [$];
  int failures = 0;
  int beats = 0;
  int halves = 0;
  int lost = 0;
  int held_cycles [2] = '{0, 0};
  int held_reset_edges [2] = '{0, 0};
  int resets = 0;
  int first_cycle_writes = 0;

  always #(CORE_NS / 2) core_clk = ~core_clk;

  // Core reset as the block applies it, then one slice
  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .status_n  (core_status_n),
    .rst_n     (slice_rst_n)
  );

  slice #(.STAGE_ENTRIES(STAGE_ENTRIES)) u_slice (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .scan_en    (1'b0),
    .half_valid (half_valid),
    .half_last  (half_last),
    .half_data  (half_data),
    .can_take   (can_take),
    .drain_done (drain_done),
    .ch_data    (ch_data),
    .ch_valid   (ch_valid),
    .ch_tag     (ch_tag),
    .ch_ready   (ch_ready),
    .cell_out   (cell_out)
  );

  task automatic fail(string signal, string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("port_reset: %0s FAILED at %0.3f ns: %0s", signal, $realtime, message);
    end
  endtask

  // Every 32-bit word of a half names its position, half and cell
  function automatic logic [255:0] half_word(int number, logic last);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = {8'(word), 7'd0, last, 16'(number)};
    end
    return data;
  endfunction

  // Send cells as the dispatcher does: a first half only on a can_take
  // seen a cycle earlier, and the second half right behind it
  always @(negedge core_clk) begin
    if (half_valid && !half_last) begin
      half_last = 1'b1;
      half_data = half_word(cell_number, 1'b1);
    end else if (cells_wanted > 0 && can_take_seen && slice_rst_n === 1'b1
                 && $urandom_range(99) < send_percent) begin
      cells_wanted--;
      cell_number++;
      half_valid = 1'b1;
      half_last = 1'b0;
      half_data = half_word(cell_number, 1'b0);
    end else begin
      half_valid = 1'b0;
      half_last = 1'b0;
    end
    can_take_seen = can_take;
  end

  // Drive ready high, low, high, high or at random, unless it is held fixed
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_PATTERN: ch_ready = (ready_step % 4) != 1;
      READY_RANDOM: ch_ready = $urandom_range(2) != 0;
      default: ;
    endcase
    ready_step++;
  end

  // Port state seen at the previous rising edge
  logic seen = 1'b0;
  logic last_reset = 1'b0;
  logic last_reset_edge = 1'b0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic last_tag = 1'b0;
  logic [255:0] last_data = '0;
  logic no_beat_since_reset = 1'b0;
  logic last_write_first = 1'b0;

  // Check what the previous edge did to the port, then what this edge shows
  always @(posedge core_clk) begin
    logic reset_now;
    logic [256:0] beat;

    if (seen) begin
      if (last_reset) begin
        if (ch_valid !== 1'b0) begin
          fail("chS_valid", $sformatf("%b during the core reset, 0 expected", ch_valid));
        end
        if (ch_tag !== 1'b0 && last_reset_edge && last_valid === 1'b1 && last_ready === 1'b0) begin
          fail("chS_tag", $sformatf("%b after the reset edge of a held beat with tag %b, 0 expected", ch_tag, last_tag));
        end else if (ch_tag !== 1'b0) begin
          fail("chS_tag", $sformatf("%b during the core reset, 0 expected", ch_tag));
        end
      end else begin
        if (last_valid === 1'b1 && last_ready === 1'b0) begin
          held_cycles[int'(last_tag === 1'b1)]++;
          if (ch_valid !== 1'b1 || ch_tag !== last_tag || ch_data !== last_data) begin
            fail("held beat", $sformatf("valid %b, tag %b to %b, data %s while ready was low",
                                        ch_valid, last_tag, ch_tag, ch_data === last_data ? "kept" : "changed"));
          end
        end
        if (no_beat_since_reset && ch_valid === 1'b0 && ch_tag !== 1'b0) begin
          fail("chS_tag", $sformatf("%b after the core reset, before the first beat, 0 expected", ch_tag));
        end
        if ($isunknown(ch_valid) || $isunknown(ch_tag)) begin
          fail("port", $sformatf("valid %b, tag %b unknown after the core reset", ch_valid, ch_tag));
        end
      end
    end

    reset_now = slice_rst_n === 1'b0;
    if (reset_now) begin
      if (!seen || !last_reset) begin
        resets++;
        if (ch_valid === 1'b1 && ch_ready === 1'b0) held_reset_edges[int'(ch_tag === 1'b1)]++;
      end
      lost += expected.size();
      expected.delete();
      no_beat_since_reset = 1'b1;
    end else if (seen && slice_rst_n !== 1'b1) begin
      fail("slice reset", "unknown after the first reset");
    end else if (seen) begin
      if (ch_valid === 1'b1 && ch_ready === 1'b1) begin
        beats++;
        if (expected.size() == 0) begin
          fail("beat", $sformatf("taken with tag %b, data %h, when none was written", ch_tag, ch_data[31:0]));
        end else begin
          beat = expected.pop_front();
          if (ch_tag !== beat[256] || ch_data !== beat[255:0]) begin
            fail("beat", $sformatf("taken with tag %b, data %h, expected tag %b, data %h",
                                   ch_tag, ch_data[31:0], beat[256], beat[31:0]));
          end
        end
      end
      if (ch_valid === 1'b1) no_beat_since_reset = 1'b0;
      if (half_valid === 1'b1) begin
        halves++;
        expected.push_back({half_last, half_data});
        if (last_reset && !half_last) first_cycle_writes++;
      end
    end

    seen = seen || reset_now;
    last_reset_edge = reset_now && !last_reset;
    last_reset = reset_now;
    last_valid = ch_valid;
    last_ready = ch_ready;
    last_tag = ch_tag;
    last_data = ch_data;
  end

  // Wait until every written beat has been taken
  task automatic wait_drained(string step);
    int cycles = 0;
    while ((cells_wanted > 0 || half_valid || expected.size() != 0) && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= WAIT_LIMIT) begin
      fail("drain", $sformatf("%0s: %0d beats still expected after %0d cycles", step, expected.size(), WAIT_LIMIT));
    end
  endtask

  // Hold a beat with the given tag, assert the core reset pin between two
  // edges, and release it with cells waiting for the first cycle after
  task automatic reset_held_beat(logic tag, real phase, int cells_after);
    int cycles = 0;
    int edges = 0;
    real fell;

    $display("port_reset: holding a beat with tag %b for the core reset", tag);
    ready_mode = READY_FIXED;
    ch_ready = 1'b0;
    cells_wanted += 3;
    while (!(ch_valid === 1'b1 && ch_tag === tag) && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      ch_ready = ch_valid === 1'b1;
      @(negedge core_clk);
      ch_ready = 1'b0;
      cycles += 2;
    end
    if (cycles >= WAIT_LIMIT) begin
      fail("setup", $sformatf("no beat with tag %b shown in %0d cycles", tag, WAIT_LIMIT));
    end
    repeat (3) @(negedge core_clk);

    // Let the pin fall between edges
    @(posedge core_clk);
    #(phase * CORE_NS);
    core_rst_n = 1'b0;
    fell = $realtime;
    $display("port_reset: core_rst_n falls at %0.3f ns, %0.2f of a period after the edge", $realtime, phase);
    do begin
      @(posedge core_clk);
      edges++;
    end while (slice_rst_n !== 1'b0 && edges < 10);
    if (edges != RESET_LATENCY) begin
      fail("slice reset", $sformatf("acts at edge %0d after the pin fell, edge %0d expected", edges, RESET_LATENCY));
    end

    // Valid and tag stay low whatever ready does
    repeat (4) @(negedge core_clk);
    ready_mode = READY_RANDOM;
    cells_wanted += cells_after;
    #(RESET_NS - ($realtime - fell));
    ready_mode = READY_FIXED;
    @(posedge core_clk);
    #(phase * CORE_NS);
    core_rst_n = 1'b1;
    $display("port_reset: core_rst_n rises at %0.3f ns, %0d cells wait for the first cycle after", $realtime, cells_after);
    ready_mode = READY_PATTERN;
  endtask

  initial begin
    $display("port_reset: core reset low for %0.3f ns at power-up", RESET_NS);
    ready_mode = READY_RANDOM;
    cells_wanted = 40;
    #(RESET_NS);
    core_rst_n = 1'b1;

    // Cells back to back under the pattern
    $display("port_reset: 40 cells under ready high, low, high, high");
    ready_mode = READY_PATTERN;
    wait_drained("cells under the pattern");

    // Spaced cells, so that beats also reach an idle port
    $display("port_reset: 40 spaced cells under the pattern");
    send_percent = 30;
    cells_wanted = 40;
    wait_drained("spaced cells");

    // Fill the output queue with ready low, then take it
    $display("port_reset: 12 cells with ready low for 60 cycles");
    send_percent = 100;
    ready_mode = READY_FIXED;
    ch_ready = 1'b0;
    cells_wanted = 12;
    repeat (60) @(negedge core_clk);
    ready_mode = READY_PATTERN;
    wait_drained("stall");

    $display("port_reset: 80 cells under random ready");
    send_percent = 60;
    ready_mode = READY_RANDOM;
    cells_wanted = 80;
    wait_drained("random ready");
    ready_mode = READY_PATTERN;

    // Core resets on a held second half and a held first half
    send_percent = 100;
    reset_held_beat(1'b1, 0.3, 20);
    wait_drained("cells after the reset on a held second half");
    reset_held_beat(1'b0, 0.8, 20);
    ready_mode = READY_RANDOM;
    wait_drained("cells after the reset on a held first half");

    // Report what the run reached
    $display("port_reset: %0d resets, %0d halves written, %0d beats taken, %0d cleared by a reset", resets, halves, beats, lost);
    $display("port_reset: held cycles with tag 0: %0d, with tag 1: %0d", held_cycles[0], held_cycles[1]);
    $display("port_reset: reset edges on a held beat with tag 0: %0d, with tag 1: %0d", held_reset_edges[0], held_reset_edges[1]);
    $display("port_reset: first halves written in the first cycle after a reset: %0d", first_cycle_writes);
    if (held_cycles[0] == 0 || held_cycles[1] == 0 || held_reset_edges[0] != 1 || held_reset_edges[1] != 1
        || resets != 3 || first_cycle_writes != 3 || beats + lost != halves) begin
      fail("run", "did not reach every case");
    end

    if (failures != 0) begin
      $error("port_reset: %0d failures", failures);
      $display("PORT RESET FAIL");
    end else begin
      $display("PORT RESET PASS");
    end
    $finish;
  end

endmodule
