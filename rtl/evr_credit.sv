// =============================================================================
// evr_credit.sv
// Insertion FIFO credit counters, always-on
// =============================================================================

module evr_credit #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic [7:0]     push_valid,
    input  logic [8*4-1:0] pop_gray,
    output logic [8*5-1:0] credits
);

    for (genvar k = 0; k < 8; k++) begin : gen_channel
        logic [3:0] pop_arrived;
        logic [3:0] pop_counted;
        logic       returned;
        logic [4:0] count;

        // The pop count crosses the block from a gated region, so it is
        // registered here before it is compared.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pop_arrived <= 4'h0;
                pop_counted <= 4'h0;
            end else begin
                pop_arrived <= pop_gray[4*k +: 4];
                pop_counted <= pop_arrived;
            end
        end

        assign returned = pop_arrived != pop_counted;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 5'(FIFO_DEPTH);
            end else begin
                count <= count - {4'h0, push_valid[k]} + {4'h0, returned};
            end
        end

        assign credits[5*k +: 5] = count;

        // Counter stays within the FIFO
        assert property (@(posedge clk) disable iff (!rst_n) count <= 5'(FIFO_DEPTH));
        assert property (@(posedge clk) disable iff (!rst_n) !(push_valid[k] && count == 5'd0));
    end

endmodule
