// =============================================================================
// evr_insert_fifo.sv
// Channel insertion FIFO with Gray pop count
// =============================================================================

module evr_insert_fifo #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_word,

    input  logic        pop,
    output logic        valid,
    output logic [31:0] head_word,
    output logic [3:0]  pop_gray
);

    function automatic int index_bits(input int depth);
        int bits;
        bits = 1;
        while ((1 << bits) < depth)
            bits++;
        return bits;
    endfunction

    localparam int PW = index_bits(DEPTH);

    logic [31:0]   entry [DEPTH];
    logic [PW-1:0] write_ptr;
    logic [PW-1:0] read_ptr;
    logic [PW:0]   fill;
    logic [3:0]    pop_count;

    // Storage
    always_ff @(posedge clk) begin
        if (push)
            entry[write_ptr] <= push_word;
    end

    // Pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            fill      <= '0;
        end else begin
            if (push)
                write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            if (pop)
                read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
            fill <= fill + (PW+1)'(push) - (PW+1)'(pop);
        end
    end

    assign valid     = (fill != '0);
    assign head_word = entry[read_ptr];

    // Pop count for the credit return, Gray coded at the register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_count <= '0;
            pop_gray  <= '0;
        end else if (pop) begin
            pop_count <= pop_count + 1'b1;
            pop_gray  <= (pop_count + 1'b1) ^ ((pop_count + 1'b1) >> 1);
        end
    end

    // The lookup holds a credit for every free entry
    assert property (@(posedge clk) disable iff (!rst_n)
        !(push && !pop && fill == (PW+1)'(DEPTH)))
        else $error("insertion FIFO overrun");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && fill == '0))
        else $error("insertion FIFO underrun");

endmodule
