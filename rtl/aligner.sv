// Lane aligner

module aligner (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rx_enable,
  input  logic [7:0]   lane_ready,
  input  logic [7:0]   lane_wait_limit,
  input  logic [7:0]   lane_valid,
  input  logic [511:0] lane_data,
  input  logic [7:0]   lane_ctrl,
  input  logic [7:0]   lane_marker,
  input  logic [7:0]   lane_holdable,
  input  logic [7:0]   lane_overflow,
  input  logic [7:0]   lane_in_reset,
  output logic         lane_read,
  output logic [7:0]   lane_squash,
  output logic         cell_valid,
  output logic [511:0] cell_data,
  output logic         locked,
  output logic [7:0]   lane_held,
  output logic         cell_in,
  output logic         lock_loss
);

  logic       read_q;
  logic [7:0] first_held;
  logic       all_held;
  logic       give_up;
  logic       hold_allowed;
  logic       hold_enable;
  logic       lock_enter;
  logic       all_valid;
  logic       all_data;
  logic       all_marker;
  logic       all_idle;
  logic       align_error;

  // Search: hold each lane at its marker until all eight hold
  assign all_held     = &lane_held;
  assign give_up      = |(first_held & lane_wait_limit);
  assign hold_allowed = rx_enable & ~|lane_overflow & ~|lane_in_reset & ~give_up;
  assign hold_enable  = ~locked & hold_allowed & ~all_held;
  assign lock_enter   = ~locked & hold_allowed & all_held;
  assign lane_squash  = {8{hold_enable}} & ~lane_held & lane_valid & lane_marker & lane_holdable;

  // A dropped hold releases every lane, and the lanes that hold first set
  // the give-up limit for the next round
  always_ff @(posedge core_clk) begin
    if (!rst_n || !hold_enable) begin
      lane_held  <= 8'd0;
      first_held <= 8'd0;
    end else begin
      lane_held <= lane_held | lane_squash;
      if (first_held == 8'd0) begin
        first_held <= lane_squash;
      end
    end
  end

  // Classify the merged word
  assign all_valid   = &lane_valid;
  assign all_data    = all_valid & ~|lane_ctrl;
  assign all_marker  = all_valid & &lane_marker;
  assign all_idle    = all_valid & &lane_ctrl & ~|lane_marker;
  assign align_error = |lane_valid & ~(all_data | all_marker | all_idle);

  // Lock
  assign lock_loss = locked & (align_error | |lane_overflow | |lane_in_reset | ~rx_enable);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (locked) begin
      locked <= ~lock_loss;
    end else begin
      locked <= lock_enter;
    end
  end

  // Read all lanes in step, at most every other cycle
  assign lane_read = locked & ~read_q & &lane_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= lane_read;
    end
  end

  // Hand each cell to the dispatcher
  assign cell_valid = locked & rx_enable & all_data;
  assign cell_data  = lane_data;
  assign cell_in    = cell_valid;

endmodule
