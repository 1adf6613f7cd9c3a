// Lane receiver write side

module lane_rx (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        core_status_n,
  input  logic [63:0] rx_data,
  input  logic        rx_ctrl,
  output logic        eb_wen,
  output logic [5:0]  eb_waddr,
  output logic [63:0] eb_wdata,
  output logic [6:0]  wptr_gray,
  input  logic [6:0]  rptr_gray,
  input  logic [5:0]  flag_raddr,
  output logic        flag_rdata,
  output logic        overflow_toggle
);

  logic        core_running;
  logic [6:0]  rptr_sync;
  logic [63:0] data_q;
  logic        ctrl_q;
  logic        taken_q;
  logic        active;
  logic        full;
  logic        write;
  logic        refuse;
  logic [6:0]  wptr_bin;
  logic [6:0]  wptr_next;
  logic [63:0] flags;

  // Synchronize core status and commit pointer
  sync_cell #(.WIDTH(1)) u_core_status_sync (
    .clk (rx_clk),
    .d   (core_status_n),
    .q   (core_running)
  );

  sync_cell #(.WIDTH(7)) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  // Register the word at the pins
  always_ff @(posedge rx_clk) begin
    data_q <= rx_data;
    ctrl_q <= rx_ctrl;
  end

  // Take only words that arrived outside any reset
  assign active = rst_n & core_running;

  always_ff @(posedge rx_clk) begin
    taken_q <= active;
  end

  // Full at 64 words ahead of the commit pointer
  assign full   = (wptr_gray == (rptr_sync ^ 7'b110_0000));
  assign write  = taken_q & active & ~full;
  assign refuse = taken_q & active & full;

  assign eb_wen   = write;
  assign eb_waddr = wptr_bin[5:0];
  assign eb_wdata = data_q;

  // Advance the write pointer
  assign wptr_next = wptr_bin + 7'd1;

  // A lone reset of either side freezes the pointer and the toggle, because
  // the other side still tracks them. Both clear only at power-up.
  always_ff @(posedge rx_clk) begin
    if (!rst_n && !core_running) begin
      wptr_bin        <= 7'd0;
      wptr_gray       <= 7'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        wptr_bin  <= wptr_next;
        wptr_gray <= wptr_next ^ (wptr_next >> 1);
      end
      if (refuse) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Store the control flag beside the word
  always_ff @(posedge rx_clk) begin
    if (write) begin
      flags[wptr_bin[5:0]] <= ctrl_q;
    end
  end

  assign flag_rdata = flags[flag_raddr];

endmodule
