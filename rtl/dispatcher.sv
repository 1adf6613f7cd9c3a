// Cell dispatcher

module dispatcher #(
    parameter int STAGE_ENTRIES = 2
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         cell_valid,
    input  logic [511:0] cell_data,
    input  logic [7:0]   lane_in_reset,
    output logic [3:0]   half_valid,
    output logic         half_last,
    output logic [255:0] half_data,
    input  logic [3:0]   can_take,
    input  logic [3:0]   drain_done,
    output logic [31:0]  fill,
    output logic         cell_dropped,
    output logic         table_clearing
);

    logic         clearing;
    logic [7:0]   clear_address;
    logic         all_lanes_reset;
    logic [7:0]   epoch;

    logic         slot_valid;
    logic         slot_new;
    logic [511:0] slot_cell;
    logic [31:0]  slot_number;

    logic         table_enable;
    logic         table_write;
    logic [7:0]   table_address;
    logic [31:0]  table_write_data;
    logic [31:0]  table_read_data;
    logic [31:0]  number;
    logic [31:0]  next_number;

    logic [7:0]   occupancy [4];
    logic [3:0]   rise;
    logic [3:0]   fall;
    logic [3:0]   full;
    logic [3:0]   below [4];
    logic [3:0]   far [4];
    logic [3:0]   eligible;
    logic [3:0]   select;
    logic         bus_busy;
    logic         place;
    logic         accept;

    // Clearing pass after reset
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    assign table_clearing = clearing;

    // Clear the epoch after a reset that saw every lane in reset, else step it
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            if (&lane_in_reset) begin
                all_lanes_reset <= 1'b1;
            end
        end else begin
            all_lanes_reset <= 1'b0;
            if (clearing && clear_address == 8'd0) begin
                if (all_lanes_reset) begin
                    epoch <= 8'd0;
                end else begin
                    epoch <= epoch + 8'd1;
                end
            end
        end
    end

    // Queue table access by priority: clearing, cycle 4 write back, cycle 3 read
    assign table_enable = clearing || slot_new || cell_valid;
    assign table_write = clearing || slot_new;

    always_comb begin
        if (clearing) begin
            table_address = clear_address;
        end else if (slot_new) begin
            table_address = slot_cell[7:0];
        end else begin
            table_address = cell_data[7:0];
        end
    end

    assign table_write_data = clearing ? 32'd0 : next_number;

    queue_table_ram u_qtab (
        .clk        (core_clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data)
    );

    // Stamp number and its successor, skipping 0 on wrap
    assign number = slot_new ? table_read_data : slot_number;
    assign next_number = (table_read_data == 32'hFFFF_FFFF) ? 32'd1 : table_read_data + 32'd1;

    // Slice choice. Pairwise differences of the counts are kept as registers,
    // so each compare is a sign or band test and the choice fits one cycle.
    for (genvar s = 0; s < 4; s++) begin : g_step
        assign rise[s] = select[s] && !drain_done[s];
        assign fall[s] = drain_done[s] && !select[s];
    end

    for (genvar s = 0; s < 3; s++) begin : g_pair
        for (genvar k = s + 1; k < 4; k++) begin : g_with
            logic signed [8:0] gap;
            logic              up_two;
            logic              up_one;
            logic              down_one;
            logic              down_two;

            // Keep the stepped values as nets, so that synthesis builds them
            // from the register and does not fold the choice into a carry
            (* keep *) logic signed [8:0] gap_up1;
            (* keep *) logic signed [8:0] gap_up2;
            (* keep *) logic signed [8:0] gap_down1;
            (* keep *) logic signed [8:0] gap_down2;

            assign gap_up1 = gap + 9'sd1;
            assign gap_up2 = gap + 9'sd2;
            assign gap_down1 = gap - 9'sd1;
            assign gap_down2 = gap - 9'sd2;

            // Decode the change of s minus k without arithmetic
            assign up_two = rise[s] && fall[k];
            assign down_two = fall[s] && rise[k];
            assign up_one = (rise[s] || fall[k]) && !up_two && !fall[s] && !rise[k];
            assign down_one = (fall[s] || rise[k]) && !down_two && !rise[s] && !fall[k];

            always_ff @(posedge core_clk) begin
                if (!rst_n) begin
                    gap <= 9'sd0;
                end else if (up_two) begin
                    gap <= gap_up2;
                end else if (up_one) begin
                    gap <= gap_up1;
                end else if (down_one) begin
                    gap <= gap_down1;
                end else if (down_two) begin
                    gap <= gap_down2;
                end
            end

            // Differences track the counts
            assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                gap == $signed({1'b0, occupancy[s]}) - $signed({1'b0, occupancy[k]}));

            // Slice s against k, and k against s
            assign below[s][k] = gap < 9'sd0;
            assign below[k][s] = gap > 9'sd0;
            assign far[s][k] = gap >= 9'sd16;
            assign far[k][s] = gap <= -9'sd16;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_self
        assign below[s][s] = 1'b0;
        assign far[s][s] = 1'b0;
        assign full[s] = occupancy[s][7];
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            eligible[s] = can_take[s] && !full[s] && !(|far[s]);
        end
    end

    // Least occupied eligible slice, ties to the lowest number
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            select[s] = slot_valid && eligible[s];
            for (int j = 0; j < 4; j++) begin
                if (j < s && eligible[j] && !below[s][j]) begin
                    select[s] = 1'b0;
                end
                if (j > s && eligible[j] && below[j][s]) begin
                    select[s] = 1'b0;
                end
            end
        end
    end

    assign place = |select;

    // Take a cell only if no cell is held as its cycle 3 starts. A held cell
    // placed in that cycle still has its second half to send, so the two
    // cells would otherwise meet on the half bus.
    assign accept = cell_valid && !clearing && !slot_valid;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_new <= 1'b0;
            cell_dropped <= 1'b0;
        end else begin
            slot_valid <= accept || (slot_valid && !place);
            slot_new <= accept;
            cell_dropped <= cell_valid && !accept;
        end
    end

    // Load the slot whenever it is empty, valid or not, to keep the aligner's
    // late cell_valid off 512 load enables. A placed cell stays in the slot
    // for one more cycle, which its second half needs.
    always_ff @(posedge core_clk) begin
        if (!slot_valid) begin
            slot_cell <= cell_data;
        end
        if (slot_new) begin
            slot_number <= table_read_data;
        end
    end

    // Send the stamped first half, then the upper half
    assign bus_busy = (|half_valid) && !half_last;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            half_valid <= 4'd0;
            half_last <= 1'b0;
        end else if (bus_busy) begin
            half_last <= 1'b1;
        end else begin
            half_valid <= select;
            half_last <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (bus_busy) begin
            half_data <= slot_cell[511:256];
        end else if (slot_valid) begin
            half_data <= {slot_cell[255:64], number, slot_cell[31:16], epoch, slot_cell[7:0]};
        end
    end

    // Occupancy and fill, with both neighbours kept for the same reason
    for (genvar s = 0; s < 4; s++) begin : g_occupancy
        (* keep *) logic [7:0] raised;
        (* keep *) logic [7:0] lowered;

        assign raised = occupancy[s] + 8'd1;
        assign lowered = occupancy[s] - 8'd1;

        always_ff @(posedge core_clk) begin
            if (!rst_n) begin
                occupancy[s] <= 8'd0;
                fill[8*s +: 8] <= 8'd0;
            end else begin
                case ({select[s], drain_done[s]})
                    2'b10: occupancy[s] <= raised;
                    2'b01: occupancy[s] <= lowered;
                    default: occupancy[s] <= occupancy[s];
                endcase
                fill[8*s +: 8] <= occupancy[s];
            end
        end
    end

    // Cells two cycles apart never place in consecutive cycles
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !(bus_busy && slot_valid));

    // Aligner keeps cells two cycles apart, so a read never meets a write back
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !(cell_valid && slot_new));

    // Drains never outnumber cells placed
    for (genvar s = 0; s < 4; s++) begin : g_check
        assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
            !drain_done[s] || occupancy[s] != 8'd0);
    end

endmodule
