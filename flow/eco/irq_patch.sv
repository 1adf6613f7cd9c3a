// Release 1.1 logic patched into the routed 1.0 design

// Inputs ending in _qn take a 1.0 register's QN pin, inputs ending in _old the
// net on a 1.0 register's D pin, and outputs ending in _d replace that net.
module irq_patch (
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        scan_mode,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hready,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [7:0]  haddr,
  input  logic        core_reset_stage4_qn,
  input  logic        ahb_reset_stage4_qn,
  input  logic [1:0]  state_qn,
  input  logic        core_running_qn,
  input  logic        ack_seen_qn,
  input  logic        request_toggle_qn,
  input  logic        request_seen_qn,
  input  logic        ack_toggle_qn,
  input  logic        request_taken_qn,
  input  logic        core_write_qn,
  input  logic [3:0]  core_index_qn,
  input  logic [31:0] core_data_qn,
  input  logic        control_rx_enable_qn,
  input  logic        cell_dropped_event_qn,
  input  logic        lock_loss_event_qn,
  input  logic [7:0]  overflow_event_qn,
  input  logic [1:0]  state_old,
  input  logic        hresp_old,
  input  logic        control_rx_enable_old,
  input  logic [31:0] response_data_old,
  output logic [1:0]  state_d,
  output logic        hresp_d,
  output logic        control_rx_enable_d,
  output logic [31:0] response_data_d,
  output logic        irq
);

  localparam logic [1:0] ST_IDLE   = 2'd0;
  localparam logic [1:0] ST_LAUNCH = 2'd2;

  logic        c_rst_n;
  logic        h_rst_n;
  logic [1:0]  state;
  logic [3:0]  core_index;
  logic [31:0] core_data;
  logic        start;
  logic        page_legal;
  logic        page_start;
  logic        launch;
  logic        request_open;
  logic        perform;
  logic        write_hit;
  logic        access_page;
  logic        request_page;
  logic        core_page;
  logic [10:0] irq_status;
  logic [10:0] irq_enable;
  logic [10:0] irq_events;
  logic [10:0] irq_clear;
  logic [10:0] irq_bits;
  logic        irq_pending;

  // Values of the 1.0 registers
  assign c_rst_n = scan_mode ? core_rst_n : !core_reset_stage4_qn;
  assign h_rst_n = scan_mode ? hresetn : !ahb_reset_stage4_qn;
  assign state = ~state_qn;
  assign core_index = ~core_index_qn;
  assign core_data = ~core_data_qn;
  assign start = hsel && hready && htrans[1];
  assign launch = h_rst_n && state == ST_LAUNCH && !core_running_qn && (request_toggle_qn == ack_seen_qn);
  assign request_open = request_seen_qn != ack_toggle_qn;
  assign perform = c_rst_n && request_open && request_taken_qn == 1'b0;
  assign write_hit = perform && !core_write_qn;

  // A transfer to 0x40 or 0x44 starts as a legal one, where 1.0 answered ERROR
  assign page_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[7:3] == 5'b01000;
  assign page_start = h_rst_n && state == ST_IDLE && start && page_legal;
  assign state_d = page_start ? ST_LAUNCH : state_old;
  assign hresp_d = hresp_old && !page_start;

  // Carry the page bit with the index
  always_ff @(posedge hclk) begin
    if (state == ST_IDLE && start) begin
      access_page <= haddr[6];
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      request_page <= access_page;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_open && request_taken_qn) begin
      core_page <= request_page;
    end
  end

  // CONTROL is written on the first page only
  assign control_rx_enable_d = write_hit && core_page && core_index == 4'd1 ? !control_rx_enable_qn : control_rx_enable_old;

  // Interrupt status and enable
  assign irq_events = {~overflow_event_qn, 1'b0, !lock_loss_event_qn, !cell_dropped_event_qn};
  assign irq_clear = write_hit && core_page && !core_index[0] ? {core_data[15:8], core_data[2:0]} : 11'd0;

  always_ff @(posedge core_clk) begin
    if (!c_rst_n) begin
      irq_status <= 11'b000_0000_0100;
      irq_enable <= 11'b000_0000_0100;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_hit && core_page && core_index[0]) begin
        irq_enable <= {core_data[15:8], core_data[2:0]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!c_rst_n) begin
      irq_pending <= 1'b1;
    end else begin
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  sync_clear_cell u_irq_sync (
    .clk     (hclk),
    .clear_n (h_rst_n),
    .d       (irq_pending),
    .q       (irq)
  );

  // Responses from the second page
  assign irq_bits = core_index[0] ? irq_enable : irq_status;
  assign response_data_d = perform && core_page ? {16'd0, irq_bits[10:3], 5'd0, irq_bits[2:0]} : response_data_old;

endmodule
