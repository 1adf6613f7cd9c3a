// Lane receiver read side

module lane_core #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_status_n,
  input  logic [6:0]  wptr_gray,
  input  logic        overflow_toggle,
  output logic [6:0]  rptr_gray,
  output logic        eb_ren,
  output logic [5:0]  eb_raddr,
  input  logic [63:0] eb_rdata,
  output logic [5:0]  flag_raddr,
  input  logic        flag_rdata,
  input  logic        align_locked,
  input  logic        align_read,
  input  logic        align_held,
  input  logic        align_squash,
  output logic        word_ready,
  output logic        wait_limit,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_ctrl,
  output logic        word_marker,
  output logic        word_holdable,
  output logic        marker_seen,
  output logic        overflow_seen,
  output logic        lane_in_reset
);

  localparam logic [63:0] MARKER = 64'hA5C3_5A3C_96E1_0F00 + 64'(LANE);
  localparam logic [6:0]  WAIT_WORDS = 7'd28;

  logic [6:0]   wptr_sync;
  logic [6:0]   wptr_sync_bin;
  logic         lane_status_sync;
  logic         overflow_sync;
  logic         overflow_prev;
  logic         reload;
  logic [6:0]   fetch_ptr;
  logic [6:0]   commit_ptr;
  logic [6:0]   commit_next;
  logic [6:0]   waiting;
  logic         flushing;
  logic [6:0]   flush_end;
  logic [6:0]   level;
  logic         fetch_moved;
  logic         has_word;
  logic         read_valid;
  logic         s1_valid;
  logic [63:0]  s1_data;
  logic         s1_ctrl;
  logic         s1_marker;
  logic [63:0]  scramble_prev;
  logic [127:0] stream;
  logic [63:0]  descrambled;

  // Synchronize write pointer, lane status and overflow toggle
  sync_cell #(.WIDTH(7)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_sync)
  );

  sync_cell #(.WIDTH(1)) u_status_sync (
    .clk (core_clk),
    .d   (lane_status_n),
    .q   (lane_status_sync)
  );

  sync_cell #(.WIDTH(1)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  assign lane_in_reset = ~lane_status_sync;

  // Convert the write pointer to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      wptr_sync_bin[i] = ^(wptr_sync >> i);
    end
  end

  // Reload both read pointers while either side is in reset, so the
  // buffer is empty when the lane restarts. The reload is registered to keep
  // the core reset tree out of the read and squash paths.
  always_ff @(posedge core_clk) begin
    reload <= ~rst_n | lane_in_reset;
  end

  // Overflow events
  always_ff @(posedge core_clk) begin
    overflow_prev <= overflow_sync;
  end

  assign overflow_seen = ~reload & (overflow_sync ^ overflow_prev);

  // Issue reads from a registered buffer level. The level is one cycle old,
  // so a read in the last cycle counts against it.
  assign waiting = wptr_sync_bin - fetch_ptr;

  always_ff @(posedge core_clk) begin
    if (reload) begin
      level       <= 7'd0;
      fetch_moved <= 1'b0;
    end else begin
      level       <= waiting;
      fetch_moved <= eb_ren;
    end
  end

  assign has_word = fetch_moved ? (level > 7'd1) : (level != 7'd0);

  always_comb begin
    if (reload) begin
      eb_ren = 1'b0;
    end else if (align_locked) begin
      eb_ren = align_read;
    end else begin
      eb_ren = has_word & ~align_held;
    end
  end

  assign eb_raddr = fetch_ptr[5:0];

  // Track words in flight
  always_ff @(posedge core_clk) begin
    if (reload || align_squash) begin
      read_valid <= 1'b0;
      s1_valid   <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= eb_ren;
      s1_valid   <= read_valid;
      word_valid <= s1_valid;
    end
  end

  // Fetch pointer
  always_ff @(posedge core_clk) begin
    if (reload) begin
      fetch_ptr <= wptr_sync_bin;
    end else if (align_squash) begin
      fetch_ptr <= commit_ptr + 7'd1;
    end else if (eb_ren) begin
      fetch_ptr <= fetch_ptr + 7'd1;
    end
  end

  // Commit pointer, advanced as each word leaves the pipeline
  assign commit_next = reload ? wptr_sync_bin : commit_ptr + {6'd0, word_valid};

  always_ff @(posedge core_clk) begin
    commit_ptr <= commit_next;
    rptr_gray  <= commit_next ^ (commit_next >> 1);
  end

  // After a refused word, hold at no marker ahead of the gap, so that no
  // cell is merged across it
  always_ff @(posedge core_clk) begin
    if (reload) begin
      flushing <= 1'b0;
    end else if (overflow_seen) begin
      flushing  <= 1'b1;
      flush_end <= wptr_sync_bin;
    end else if (commit_next == flush_end) begin
      flushing <= 1'b0;
    end
  end

  assign word_holdable = ~flushing;

  // Lock reads are two cycles apart, so a registered ready flag never lets
  // a read pass the writer
  always_ff @(posedge core_clk) begin
    if (reload) begin
      word_ready <= 1'b0;
      wait_limit <= 1'b0;
    end else begin
      word_ready <= (waiting != 7'd0);
      wait_limit <= align_held & (waiting >= WAIT_WORDS);
    end
  end

  // Capture memory data and flag
  always_ff @(posedge core_clk) begin
    if (eb_ren) begin
      flag_raddr <= fetch_ptr[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      s1_data <= eb_rdata;
      s1_ctrl <= flag_rdata;
    end
  end

  // Descramble with x^58 + x^39 + 1
  assign stream = {s1_data, scramble_prev};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = stream[64+i] ^ stream[64+i-39] ^ stream[64+i-58];
    end
  end

  assign s1_marker = s1_ctrl & (s1_data == MARKER);

  always_ff @(posedge core_clk) begin
    if (s1_valid) begin
      word_data   <= descrambled;
      word_ctrl   <= s1_ctrl;
      word_marker <= s1_marker;
    end
  end

  // Markers and squashed words leave the scrambler state alone
  always_ff @(posedge core_clk) begin
    if (s1_valid && !s1_marker && !align_squash) begin
      scramble_prev <= s1_data;
    end
  end

  assign marker_seen = word_valid & word_marker;

endmodule
