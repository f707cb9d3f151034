// =============================================================================
// evr_event_fifo.sv
// Event queue, 16 entries of code and arrival time
// =============================================================================

module evr_event_fifo (
    input  logic        clk,
    input  logic        rst_n,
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

    logic [31:0] entries [DEPTH];
    logic [3:0]  write_index;
    logic [3:0]  read_index;
    logic [4:0]  count;
    logic [4:0]  count_next;
    logic        full;
    logic        accept;
    logic        take;

    // -------------------------------------------------------------------------
    // Occupancy
    // -------------------------------------------------------------------------

    // A push that meets a full queue is dropped even when a pop frees an entry
    // in the same cycle, to keep the late pop term out of the write enables.
    assign full       = count[4];
    assign accept     = push_valid & ~full;
    assign take       = pop & busy;
    assign count_next = count + {4'd0, accept} - {4'd0, take};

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
            if (accept) begin
                write_index <= write_index + 4'd1;
            end
            if (take) begin
                read_index <= read_index + 4'd1;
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

    always_ff @(posedge clk) begin
        if (accept) begin
            entries[write_index] <= {push_code, push_time};
        end
    end

    assign valid      = busy;
    assign code       = entries[read_index][31:24];
    assign time_stamp = entries[read_index][23:0];

endmodule
