// =============================================================================
// evr_insert_fifo.sv
// Channel insertion FIFO with Gray pop count
// =============================================================================

module evr_insert_fifo #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    // The oldest entry sits in a head register and the others behind it, so
    // the time compares of the queue engine start at a register
    localparam int SLOTS = DEPTH - 1;
    localparam int PW    = index_bits(SLOTS);

    logic [31:0]   entry [SLOTS];
    logic [PW-1:0] write_ptr;
    logic [PW-1:0] read_ptr;
    logic [PW:0]   stored;
    logic [3:0]    pop_count;
    logic          head_free;
    logic          stored_any;
    logic          head_fill;
    logic          head_load;
    logic          head_clk;
    logic [PW:0]   stored_if_kept;
    logic [PW:0]   stored_if_taken;
    logic [PW-1:0] read_ptr_step;

    // Every push is written behind the head, also when it goes straight to
    // the head, so that the entry write does not wait for the pop decision.
    // The pop arrives late and only selects among values formed without it.
    // Through head_load it also enables the head gate, which is timed
    // against the gate's early clock.
    assign head_free       = !valid || pop;
    assign stored_any      = (stored != '0);
    assign head_fill       = stored_any || push;
    assign head_load       = head_free && head_fill;
    assign stored_if_kept  = stored + (PW+1)'(push);
    assign stored_if_taken = stored_if_kept - (PW+1)'(head_fill);
    assign read_ptr_step   = (read_ptr == PW'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;

    // Head register, from the oldest stored entry or straight from the push.
    // It loads only when it takes a word. An empty head keeps its old word,
    // which nothing reads while valid is low.
    evr_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (head_load)
            head_word <= stored_any ? entry[read_ptr] : push_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 1'b0;
        else if (head_free)
            valid <= head_fill;
    end

    // Storage behind the head, one gate for each entry
    logic [SLOTS-1:0] entry_load;
    logic [SLOTS-1:0] entry_clk;

    for (genvar i = 0; i < SLOTS; i++) begin : gen_entry
        logic [31:0] word;

        assign entry_load[i] = push && (write_ptr == PW'(i));

        evr_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            if (entry_load[i])
                word <= push_word;
        end

        assign entry[i] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            stored    <= '0;
        end else begin
            if (push)
                write_ptr <= (write_ptr == PW'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
            if (head_load)
                read_ptr <= read_ptr_step;
            stored <= head_load ? stored_if_taken : stored_if_kept;
        end
    end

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
        !(push && !head_load && stored == (PW+1)'(SLOTS)))
        else $error("insertion FIFO overrun");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && !valid))
        else $error("insertion FIFO underrun");

endmodule
