// Slice buffer and channel port

module slice #(
    parameter int STAGE_ENTRIES = 2
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         half_valid,
    input  logic         half_last,
    input  logic [255:0] half_data,
    output logic         can_take,
    output logic         drain_done,
    output logic [255:0] ch_data,
    output logic         ch_valid,
    output logic         ch_tag,
    input  logic         ch_ready,
    output logic         cell_out
);

    localparam int STAGE_BITS = (STAGE_ENTRIES > 1) ? $clog2(STAGE_ENTRIES) : 1;
    localparam logic [STAGE_BITS-1:0] STAGE_LAST = STAGE_BITS'(STAGE_ENTRIES - 1);

    logic [STAGE_ENTRIES-1:0][255:0] stage_data;
    logic [STAGE_BITS-1:0] stage_write_index;
    logic [STAGE_BITS-1:0] stage_read_index;
    logic [2:0]            stage_count;
    logic [2:0]            stage_count_next;
    logic [2:0]            stage_after_next;
    logic                  stage_push;
    logic                  stage_pop;

    logic [8:0]            write_pointer;
    logic [8:0]            read_pointer;
    (* keep *) logic [8:0] write_pointer_next;
    (* keep *) logic [8:0] read_pointer_next;
    logic                  memory_write;
    logic                  drain;
    logic                  memory_enable;
    logic [7:0]            memory_address;
    logic [255:0]          read_data;
    logic                  read_pending;
    logic                  read_tag;

    logic [1:0][255:0]     queue_data;
    logic [1:0]            queue_tag;
    logic                  queue_write_index;
    logic                  queue_read_index;
    logic [1:0]            queue_count;
    logic                  queued;
    logic                  offered;
    logic [255:0]          next_data;
    logic                  next_tag;
    logic [1:0]            taken_count;
    logic                  taken_read_index;
    logic                  taken_write_index;
    (* keep *) logic [255:0] held_data;
    (* keep *) logic       held_tag;
    (* keep *) logic       held_valid;
    (* keep *) logic [1:0] held_count;
    (* keep *) logic       held_read_index;
    (* keep *) logic       held_write_index;
    logic [2:0]            beats_held;

    // Staging FIFO
    assign stage_push = half_valid;
    assign stage_pop = stage_count != 3'd0;
    assign stage_count_next = stage_count - 3'(stage_pop) + 3'(stage_push);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            stage_write_index <= '0;
            stage_read_index <= '0;
            stage_count <= 3'd0;
        end else begin
            if (stage_push) begin
                stage_write_index <= (stage_write_index == STAGE_LAST) ? '0 : stage_write_index + 1'b1;
            end
            if (stage_pop) begin
                stage_read_index <= (stage_read_index == STAGE_LAST) ? '0 : stage_read_index + 1'b1;
            end
            stage_count <= stage_count_next;
        end
    end

    for (genvar i = 0; i < STAGE_ENTRIES; i++) begin : g_stage
        logic         gated_clk;
        logic [255:0] entry;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (stage_push && stage_write_index == STAGE_BITS'(i)),
            .test_enable (scan_en),
            .gclk        (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= half_data;
        end

        assign stage_data[i] = entry;
    end

    // Room for the first half next cycle and the second half after it,
    // registered one cycle ahead so the dispatcher sees a flop
    assign stage_after_next = stage_count_next - 3'(stage_count_next != 3'd0) + 3'(half_valid && !half_last);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            can_take <= 1'b1;
        end else begin
            can_take <= (stage_after_next - 3'(stage_after_next != 3'd0)) < 3'(STAGE_ENTRIES);
        end
    end

    // Memory access, staging writes before drain reads
    assign beats_held = 3'(ch_valid) + 3'(queue_count) + 3'(read_pending);
    assign memory_write = stage_pop;
    assign drain = !memory_write && write_pointer != read_pointer && beats_held <= 3'd2;
    assign memory_enable = memory_write || drain;
    assign write_pointer_next = write_pointer + 9'd1;
    assign read_pointer_next = read_pointer + 9'd1;
    assign memory_address = memory_write ? write_pointer[7:0] : read_pointer[7:0];

    slice_ram u_mem (
        .clk        (core_clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (stage_data[stage_read_index]),
        .read_data  (read_data)
    );

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
            read_pending <= 1'b0;
            drain_done <= 1'b0;
        end else begin
            if (memory_write) begin
                write_pointer <= write_pointer_next;
            end
            if (drain) begin
                read_pointer <= read_pointer_next;
            end
            read_pending <= drain;
            drain_done <= drain && read_pointer[0];
        end
    end

    // Clear the tag so that chS_tag is known from reset, while valid is low
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            read_tag <= 1'b0;
        end else if (drain) begin
            read_tag <= read_pointer[0];
        end
    end

    // Output queue behind the port register. Entries load whatever arrives,
    // and only the count decides whether the port took it instead.
    for (genvar i = 0; i < 2; i++) begin : g_queue
        logic         gated_clk;
        logic [255:0] entry;
        logic         entry_tag;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (read_pending && queue_write_index == 1'(i)),
            .test_enable (scan_en),
            .gclk        (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= read_data;
            entry_tag <= read_tag;
        end

        assign queue_data[i] = entry;
        assign queue_tag[i] = entry_tag;
    end

    // Form the next state for a taken beat and for a held one from registers
    // alone, so that ch_ready only selects between them through its own
    // buffer tree
    assign queued = queue_count != 2'd0;
    assign offered = queued || read_pending;
    assign next_data = queued ? queue_data[queue_read_index] : read_data;
    assign next_tag = queued ? queue_tag[queue_read_index] : read_tag;

    assign taken_count = queue_count - 2'(queued) + 2'(queued && read_pending);
    assign taken_read_index = queue_read_index ^ queued;
    assign taken_write_index = queue_write_index ^ (queued && read_pending);

    assign held_data = ch_valid ? ch_data : next_data;
    assign held_tag = ch_valid ? ch_tag : next_tag;
    assign held_valid = ch_valid || offered;
    assign held_count = ch_valid ? queue_count + 2'(read_pending) : taken_count;
    assign held_read_index = ch_valid ? queue_read_index : taken_read_index;
    assign held_write_index = ch_valid ? queue_write_index ^ read_pending : taken_write_index;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            queue_write_index <= 1'b0;
            queue_read_index <= 1'b0;
            queue_count <= 2'd0;
            ch_valid <= 1'b0;
            ch_tag <= 1'b0;
        end else begin
            queue_write_index <= ch_ready ? taken_write_index : held_write_index;
            queue_read_index <= ch_ready ? taken_read_index : held_read_index;
            queue_count <= ch_ready ? taken_count : held_count;
            ch_valid <= ch_ready ? offered : held_valid;
            ch_tag <= ch_ready ? next_tag : held_tag;
        end
    end

    always_ff @(posedge core_clk) begin
        ch_data <= ch_ready ? next_data : held_data;
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            cell_out <= 1'b0;
        end else begin
            cell_out <= ch_valid && ch_ready && ch_tag;
        end
    end

    // Halves arrive in pairs, first then second
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        half_valid && half_last |-> $past(half_valid) && !$past(half_last));

    // Staging, ring and output queue never overflow
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        stage_count <= 3'(STAGE_ENTRIES));
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !memory_write || write_pointer - read_pointer != 9'd256);
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !read_pending || queue_count != 2'd2);

endmodule
