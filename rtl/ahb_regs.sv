// Control port and registers

module ahb_regs (
    input  logic        hclk,
    input  logic        h_rst_n,
    input  logic        h_status_n,
    input  logic        core_status_n,
    input  logic        hsel,
    input  logic [31:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    input  logic        core_clk,
    input  logic        c_rst_n,
    input  logic [7:0]  lane_in_reset,
    input  logic        locked,
    input  logic [7:0]  lane_held,
    input  logic        table_clearing,
    input  logic        cell_in,
    input  logic        cell_dropped,
    input  logic [3:0]  cell_out,
    input  logic        lock_loss,
    input  logic [7:0]  marker_seen,
    input  logic [7:0]  overflow_seen,
    output logic        rx_enable
);

    typedef enum logic [1:0] {
        ST_IDLE,
        ST_ERROR,
        ST_LAUNCH,
        ST_ACK
    } state_t;

    localparam logic [31:0] BLOCK_ID = 32'h5042_5546;

    state_t      state;
    logic        core_running;
    logic        ack_seen;
    logic        start;
    logic        legal;
    logic        open;
    logic        launch;
    logic [3:0]  access_index;
    logic        access_write;

    logic        request_toggle;
    logic [3:0]  request_index;
    logic        request_write;
    logic [31:0] request_data;

    logic        request_seen;
    logic        request_open;
    logic        request_taken;
    logic [3:0]  core_index;
    logic        core_write;
    logic [31:0] core_data;
    logic        perform;
    logic        write_hit;
    logic        ack_toggle;
    logic        response_error;
    logic [31:0] response_data;
    logic [31:0] read_value;

    logic        control_rx_enable;
    logic [31:0] scratch;
    logic [31:0] cells_in;
    logic [31:0] cells_dropped;
    logic [31:0] cells_out;
    logic [31:0] lock_losses;
    logic [15:0] markers [8];
    logic [15:0] overflows [8];

    logic        cell_in_event;
    logic        cell_dropped_event;
    logic [3:0]  cell_out_event;
    logic        lock_loss_event;
    logic [7:0]  marker_event;
    logic [7:0]  overflow_event;
    logic [2:0]  cells_finished;

    // Synchronizers into hclk
    sync_cell #(.WIDTH(1)) u_core_status_sync (
        .clk (hclk),
        .d   (core_status_n),
        .q   (core_running)
    );

    sync_cell #(.WIDTH(1)) u_ack_sync (
        .clk (hclk),
        .d   (ack_toggle),
        .q   (ack_seen)
    );

    // Decode the address phase
    assign start = hsel && hready && htrans[1];
    assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[7:6] == 2'b00;
    assign open = request_toggle != ack_seen;
    assign launch = h_rst_n && state == ST_LAUNCH && core_running && !open;

    // Transfer state and response
    always_ff @(posedge hclk) begin
        if (!h_rst_n) begin
            state <= ST_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (start && !legal) begin
                        state <= ST_ERROR;
                        hreadyout <= 1'b0;
                        hresp <= 1'b1;
                    end else if (start) begin
                        state <= ST_LAUNCH;
                        hreadyout <= 1'b0;
                        hresp <= 1'b0;
                    end else begin
                        hreadyout <= 1'b1;
                        hresp <= 1'b0;
                    end
                end
                ST_ERROR: begin
                    state <= ST_IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b1;
                end
                ST_LAUNCH: begin
                    if (!core_running) begin
                        state <= ST_ERROR;
                        hresp <= 1'b1;
                    end else if (!open) begin
                        state <= ST_ACK;
                    end
                end
                default: begin
                    if (!open && response_error) begin
                        state <= ST_ERROR;
                        hresp <= 1'b1;
                    end else if (!open) begin
                        state <= ST_IDLE;
                        hreadyout <= 1'b1;
                        hrdata <= response_data;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (state == ST_IDLE && start) begin
            access_index <= haddr[5:2];
            access_write <= hwrite;
        end
    end

    // Keep the request toggle through hresetn, and clear it only with the core also in reset
    always_ff @(posedge hclk) begin
        if (!h_rst_n) begin
            if (!core_running) begin
                request_toggle <= 1'b0;
            end
        end else if (launch) begin
            request_toggle <= !request_toggle;
        end
    end

    // Hold the request for the core until it acknowledges
    always_ff @(posedge hclk) begin
        if (launch) begin
            request_index <= access_index;
            request_write <= access_write;
            request_data <= hwdata;
        end
    end

    // Core side: take the request
    sync_cell #(.WIDTH(1)) u_request_sync (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_seen)
    );

    assign request_open = request_seen != ack_toggle;

    // Copy the held request into the core domain before decoding it, so that
    // the crossing ends on plain registers enabled by the synchronizer
    always_ff @(posedge core_clk) begin
        if (request_open && !request_taken) begin
            core_index <= request_index;
            core_write <= request_write;
            core_data <= request_data;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!c_rst_n) begin
            request_taken <= 1'b0;
        end else if (perform) begin
            request_taken <= 1'b0;
        end else if (request_open) begin
            request_taken <= 1'b1;
        end
    end

    assign perform = c_rst_n && request_open && request_taken;
    assign write_hit = perform && core_write;

    // Acknowledge. In reset, answer every request with an error so that none
    // runs after the reset. The response changes only with the toggle,
    // because the hclk side samples it without a synchronizer.
    always_ff @(posedge core_clk) begin
        if (!c_rst_n) begin
            ack_toggle <= request_seen;
            if (request_seen != ack_toggle) begin
                response_error <= 1'b1;
            end
        end else if (perform) begin
            ack_toggle <= request_seen;
            response_error <= 1'b0;
            response_data <= read_value;
        end
    end

    // Register read
    always_comb begin
        case (core_index)
            4'd0: read_value = BLOCK_ID;
            4'd1: read_value = {31'd0, control_rx_enable};
            4'd2: read_value = {7'd0, table_clearing, lane_in_reset, lane_held, 7'd0, locked};
            4'd3: read_value = scratch;
            4'd4: read_value = cells_in;
            4'd5: read_value = cells_dropped;
            4'd6: read_value = cells_out;
            4'd7: read_value = lock_losses;
            default: read_value = {overflows[core_index[2:0]], markers[core_index[2:0]]};
        endcase
    end

    // Register events for the counters
    always_ff @(posedge core_clk) begin
        if (!c_rst_n) begin
            cell_in_event <= 1'b0;
            cell_dropped_event <= 1'b0;
            cell_out_event <= 4'd0;
            lock_loss_event <= 1'b0;
            marker_event <= 8'd0;
            overflow_event <= 8'd0;
        end else begin
            cell_in_event <= cell_in;
            cell_dropped_event <= cell_dropped;
            cell_out_event <= cell_out;
            lock_loss_event <= lock_loss;
            marker_event <= marker_seen;
            overflow_event <= overflow_seen;
        end
    end

    // Count up with a carry from a wide AND of the bits below, so that the
    // 32-bit counters do not become ripple chains in synthesis
    function automatic logic [31:0] count_up(input logic [31:0] value, input logic [2:0] amount);
        logic [3:0]  low;
        logic [31:0] result;
        logic [31:0] below;
        low = {1'b0, value[2:0]} + {1'b0, amount};
        result = value;
        result[2:0] = low[2:0];
        for (int i = 3; i < 32; i++) begin
            below = (32'd1 << i) - 32'd8;
            result[i] = value[i] ^ (low[3] && ((value & below) == below));
        end
        return result;
    endfunction

    assign cells_finished = 3'(cell_out_event[0]) + 3'(cell_out_event[1])
                          + 3'(cell_out_event[2]) + 3'(cell_out_event[3]);

    // Configuration and counters; a write wins over that cycle's event
    always_ff @(posedge core_clk) begin
        if (!c_rst_n) begin
            control_rx_enable <= 1'b1;
            scratch <= 32'd0;
            cells_in <= 32'd0;
            cells_dropped <= 32'd0;
            cells_out <= 32'd0;
            lock_losses <= 32'd0;
        end else begin
            if (write_hit && core_index == 4'd1) begin
                control_rx_enable <= core_data[0];
            end
            if (write_hit && core_index == 4'd3) begin
                scratch <= core_data;
            end
            if (write_hit && core_index == 4'd4) begin
                cells_in <= core_data;
            end else if (cell_in_event) begin
                cells_in <= count_up(cells_in, 3'd1);
            end
            if (write_hit && core_index == 4'd5) begin
                cells_dropped <= core_data;
            end else if (cell_dropped_event) begin
                cells_dropped <= count_up(cells_dropped, 3'd1);
            end
            if (write_hit && core_index == 4'd6) begin
                cells_out <= core_data;
            end else begin
                cells_out <= count_up(cells_out, cells_finished);
            end
            if (write_hit && core_index == 4'd7) begin
                lock_losses <= core_data;
            end else if (lock_loss_event) begin
                lock_losses <= count_up(lock_losses, 3'd1);
            end
        end
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane
        always_ff @(posedge core_clk) begin
            if (!c_rst_n) begin
                markers[l] <= 16'd0;
                overflows[l] <= 16'd0;
            end else if (write_hit && core_index == 4'(8 + l)) begin
                markers[l] <= core_data[15:0];
                overflows[l] <= core_data[31:16];
            end else begin
                markers[l] <= markers[l] + 16'(marker_event[l]);
                overflows[l] <= overflows[l] + 16'(overflow_event[l]);
            end
        end
    end

    assign rx_enable = control_rx_enable;

endmodule
