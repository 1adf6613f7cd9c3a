// Donaghadee-PBUF ingress tail cache

module pbuf #(
  parameter int STAGE_ENTRIES = 4
) (
  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic [63:0]  rx1_data,
  input  logic [63:0]  rx2_data,
  input  logic [63:0]  rx3_data,
  input  logic [63:0]  rx4_data,
  input  logic [63:0]  rx5_data,
  input  logic [63:0]  rx6_data,
  input  logic [63:0]  rx7_data,
  input  logic         rx0_ctrl,
  input  logic         rx1_ctrl,
  input  logic         rx2_ctrl,
  input  logic         rx3_ctrl,
  input  logic         rx4_ctrl,
  input  logic         rx5_ctrl,
  input  logic         rx6_ctrl,
  input  logic         rx7_ctrl,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [255:0] ch0_data,
  output logic [255:0] ch1_data,
  output logic [255:0] ch2_data,
  output logic [255:0] ch3_data,
  output logic         ch0_valid,
  output logic         ch1_valid,
  output logic         ch2_valid,
  output logic         ch3_valid,
  output logic         ch0_tag,
  output logic         ch1_tag,
  output logic         ch2_tag,
  output logic         ch3_tag,
  input  logic         ch0_ready,
  input  logic         ch1_ready,
  input  logic         ch2_ready,
  input  logic         ch3_ready,
  output logic [7:0]   fill0,
  output logic [7:0]   fill1,
  output logic [7:0]   fill2,
  output logic [7:0]   fill3,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic         core_clock;
  logic         core_status_n;
  logic         c_rst_n;
  logic         ahb_clock;
  logic         h_status_n;
  logic         h_rst_n;

  logic [63:0]  rx_data [8];
  logic [7:0]   rx_ctrl;

  logic [7:0]   lane_ready;
  logic [7:0]   lane_wait_limit;
  logic [7:0]   lane_valid;
  logic [511:0] lane_data;
  logic [7:0]   lane_ctrl;
  logic [7:0]   lane_marker;
  logic [7:0]   lane_holdable;
  logic [7:0]   marker_seen;
  logic [7:0]   overflow_seen;
  logic [7:0]   lane_in_reset;
  logic         lane_read;
  logic [7:0]   lane_squash;
  logic [7:0]   lane_held;
  logic         locked;

  logic         rx_enable;
  logic         cell_valid;
  logic [511:0] cell_data;
  logic         cell_in;
  logic         lock_loss;

  logic [3:0]   half_valid;
  logic         half_last;
  logic [255:0] half_data;
  logic [3:0]   can_take;
  logic [3:0]   drain_done;
  logic [31:0]  fill;
  logic         cell_dropped;
  logic         table_clearing;

  logic [255:0] ch_data [4];
  logic [3:0]   ch_valid;
  logic [3:0]   ch_tag;
  logic [3:0]   ch_ready;
  logic [3:0]   cell_out;

  // Gather the lane pins
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_data[4] = rx4_data;
  assign rx_data[5] = rx5_data;
  assign rx_data[6] = rx6_data;
  assign rx_data[7] = rx7_data;

  assign rx_ctrl = {rx7_ctrl, rx6_ctrl, rx5_ctrl, rx4_ctrl, rx3_ctrl, rx2_ctrl, rx1_ctrl, rx0_ctrl};

  // Core clock and reset
  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  reset_sync u_core_rst (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .status_n  (core_status_n),
    .rst_n     (c_rst_n)
  );

  // AHB clock and reset
  clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clock)
  );

  reset_sync u_hrst (
    .clk       (ahb_clock),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .status_n  (h_status_n),
    .rst_n     (h_rst_n)
  );

  // Lane receivers
  for (genvar l = 0; l < 8; l++) begin : u_lane
    logic        lane_clock;
    logic        l_status_n;
    logic        l_rst_n;
    logic        eb_wen;
    logic [5:0]  eb_waddr;
    logic [63:0] eb_wdata;
    logic        eb_ren;
    logic [5:0]  eb_raddr;
    logic [63:0] eb_rdata;
    logic [6:0]  wptr_gray;
    logic [6:0]  rptr_gray;
    logic [5:0]  flag_raddr;
    logic        flag_rdata;
    logic        overflow_toggle;

    clock_mux u_clk_mux (
      .clk_func  (rx_clk[l]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clock)
    );

    reset_sync u_rst (
      .clk       (lane_clock),
      .rst_n_in  (rx_rst_n[l]),
      .scan_mode (scan_mode),
      .status_n  (l_status_n),
      .rst_n     (l_rst_n)
    );

    lane_rx u_rx (
      .rx_clk          (lane_clock),
      .rst_n           (l_rst_n),
      .core_status_n   (core_status_n),
      .rx_data         (rx_data[l]),
      .rx_ctrl         (rx_ctrl[l]),
      .eb_wen          (eb_wen),
      .eb_waddr        (eb_waddr),
      .eb_wdata        (eb_wdata),
      .wptr_gray       (wptr_gray),
      .rptr_gray       (rptr_gray),
      .flag_raddr      (flag_raddr),
      .flag_rdata      (flag_rdata),
      .overflow_toggle (overflow_toggle)
    );

    lane_buffer u_eb (
      .wclk  (lane_clock),
      .wen   (eb_wen),
      .waddr (eb_waddr),
      .wdata (eb_wdata),
      .rclk  (core_clock),
      .ren   (eb_ren),
      .raddr (eb_raddr),
      .rdata (eb_rdata)
    );

    lane_core #(.LANE(l)) u_core (
      .core_clk        (core_clock),
      .rst_n           (c_rst_n),
      .lane_status_n   (l_status_n),
      .wptr_gray       (wptr_gray),
      .overflow_toggle (overflow_toggle),
      .rptr_gray       (rptr_gray),
      .eb_ren          (eb_ren),
      .eb_raddr        (eb_raddr),
      .eb_rdata        (eb_rdata),
      .flag_raddr      (flag_raddr),
      .flag_rdata      (flag_rdata),
      .align_locked    (locked),
      .align_read      (lane_read),
      .align_held      (lane_held[l]),
      .align_squash    (lane_squash[l]),
      .word_ready      (lane_ready[l]),
      .wait_limit      (lane_wait_limit[l]),
      .word_valid      (lane_valid[l]),
      .word_data       (lane_data[64*l +: 64]),
      .word_ctrl       (lane_ctrl[l]),
      .word_marker     (lane_marker[l]),
      .word_holdable   (lane_holdable[l]),
      .marker_seen     (marker_seen[l]),
      .overflow_seen   (overflow_seen[l]),
      .lane_in_reset   (lane_in_reset[l])
    );
  end

  // Merge lanes into cells
  aligner u_align (
    .core_clk        (core_clock),
    .rst_n           (c_rst_n),
    .rx_enable       (rx_enable),
    .lane_ready      (lane_ready),
    .lane_wait_limit (lane_wait_limit),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_ctrl       (lane_ctrl),
    .lane_marker     (lane_marker),
    .lane_holdable   (lane_holdable),
    .lane_overflow   (overflow_seen),
    .lane_in_reset   (lane_in_reset),
    .lane_read       (lane_read),
    .lane_squash     (lane_squash),
    .cell_valid      (cell_valid),
    .cell_data       (cell_data),
    .locked          (locked),
    .lane_held       (lane_held),
    .cell_in         (cell_in),
    .lock_loss       (lock_loss)
  );

  // Stamp and place cells
  dispatcher #(.STAGE_ENTRIES(STAGE_ENTRIES)) u_dispatch (
    .core_clk       (core_clock),
    .rst_n          (c_rst_n),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .lane_in_reset  (lane_in_reset),
    .half_valid     (half_valid),
    .half_last      (half_last),
    .half_data      (half_data),
    .can_take       (can_take),
    .drain_done     (drain_done),
    .fill           (fill),
    .cell_dropped   (cell_dropped),
    .table_clearing (table_clearing)
  );

  assign fill0 = fill[7:0];
  assign fill1 = fill[15:8];
  assign fill2 = fill[23:16];
  assign fill3 = fill[31:24];

  // Slices and channel ports
  assign ch_ready = {ch3_ready, ch2_ready, ch1_ready, ch0_ready};

  for (genvar s = 0; s < 4; s++) begin : u_slice
    slice #(.STAGE_ENTRIES(STAGE_ENTRIES)) u_unit (
      .core_clk   (core_clock),
      .rst_n      (c_rst_n),
      .scan_en    (scan_en),
      .half_valid (half_valid[s]),
      .half_last  (half_last),
      .half_data  (half_data),
      .can_take   (can_take[s]),
      .drain_done (drain_done[s]),
      .ch_data    (ch_data[s]),
      .ch_valid   (ch_valid[s]),
      .ch_tag     (ch_tag[s]),
      .ch_ready   (ch_ready[s]),
      .cell_out   (cell_out[s])
    );
  end

  assign ch0_data  = ch_data[0];
  assign ch1_data  = ch_data[1];
  assign ch2_data  = ch_data[2];
  assign ch3_data  = ch_data[3];
  assign ch0_valid = ch_valid[0];
  assign ch1_valid = ch_valid[1];
  assign ch2_valid = ch_valid[2];
  assign ch3_valid = ch_valid[3];
  assign ch0_tag   = ch_tag[0];
  assign ch1_tag   = ch_tag[1];
  assign ch2_tag   = ch_tag[2];
  assign ch3_tag   = ch_tag[3];

  // Control port and registers
  ahb_regs u_regs (
    .hclk           (ahb_clock),
    .h_rst_n        (h_rst_n),
    .h_status_n     (h_status_n),
    .core_status_n  (core_status_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_clk       (core_clock),
    .c_rst_n        (c_rst_n),
    .lane_in_reset  (lane_in_reset),
    .locked         (locked),
    .lane_held      (lane_held),
    .table_clearing (table_clearing),
    .cell_in        (cell_in),
    .cell_dropped   (cell_dropped),
    .cell_out       (cell_out),
    .lock_loss      (lock_loss),
    .marker_seen    (marker_seen),
    .overflow_seen  (overflow_seen),
    .rx_enable      (rx_enable)
  );

  // Chains are stitched in the layout flow
  assign scan_out = 17'd0;

endmodule
