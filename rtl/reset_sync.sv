// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic status_n,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;
  logic reset_stage4;

  // Assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // The pin acts directly in shift mode, so the tester holds it high
  assign status_n = scan_mode ? rst_n_in : reset_stage2;

  // Delay the status into the fully synchronous reset
  always_ff @(posedge clk) begin
    reset_stage3 <= status_n;
    reset_stage4 <= reset_stage3;
  end

  assign rst_n = scan_mode ? rst_n_in : reset_stage4;

endmodule
