// =============================================================================
// evr_event_fifo.sv
// Event queue, 16 entries of code and arrival time
// =============================================================================

module evr_event_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push_valid,
    input  logic [7:0]  push_code,
    input  logic [23:0] push_time,
    input  logic        pop,
    output logic        valid,
    output logic [7:0]  code,
    output logic [23:0] time_stamp,
    output logic        busy,
    output logic        overflow,
    input  logic        overflow_clear
);

    localparam int DEPTH = 16;
    localparam int STORE = DEPTH - 1;

    logic [31:0] head;
    logic [31:0] entries [STORE];
    logic [3:0]  write_index;
    logic [3:0]  read_index;
    logic [4:0]  count;
    logic [4:0]  count_next;
    logic        full;
    logic        accept;
    logic        take;
    logic        head_from_push;
    logic        head_from_store;

    // -------------------------------------------------------------------------
    // Occupancy
    // -------------------------------------------------------------------------

    // A push that meets a full queue is dropped even when a pop frees an entry
    // in the same cycle, to keep the late pop term out of the write enables.
    assign full       = count[4];
    assign accept     = push_valid & ~full;
    assign take       = pop & busy;
    assign count_next = count + {4'd0, accept} - {4'd0, take};

    // The oldest entry sits in its own register, so the code leaves this unit
    // from a flop and can drive the map SRAM address directly. The store
    // behind it holds the other 15 entries.
    assign head_from_push  = accept & (count[4:1] == 4'd0) & (~count[0] | take);
    assign head_from_store = take & (count[4:1] != 4'd0);

    // The push arrives in the cycle that opens the lookup gate, so every
    // register here is captured on that first gated edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            busy        <= 1'b0;
            overflow    <= 1'b0;
        end else begin
            if (accept && !head_from_push) begin
                write_index <= (write_index == 4'(STORE - 1)) ? 4'd0 : write_index + 4'd1;
            end
            if (head_from_store) begin
                read_index <= (read_index == 4'(STORE - 1)) ? 4'd0 : read_index + 4'd1;
            end
            count <= count_next;
            busy  <= count_next != 5'd0;
            if (push_valid & full) begin
                overflow <= 1'b1;
            end else if (overflow_clear) begin
                overflow <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    logic [STORE-1:0] entry_load;
    logic [STORE-1:0] entry_clk;

    for (genvar i = 0; i < STORE; i++) begin : gen_entry
        logic [31:0] word;

        assign entry_load[i] = accept & ~head_from_push & (write_index == 4'(i));

        evr_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            if (entry_load[i]) begin
                word <= {push_code, push_time};
            end
        end

        assign entries[i] = word;
    end

    // -------------------------------------------------------------------------
    // Head
    // -------------------------------------------------------------------------

    logic head_load;
    logic head_clk;

    assign head_load = head_from_push | head_from_store;

    evr_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (head_load) begin
            head <= head_from_push ? {push_code, push_time} : entries[read_index];
        end
    end

    assign valid      = busy;
    assign code       = head[31:24];
    assign time_stamp = head[23:0];

endmodule
