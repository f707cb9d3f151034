// =============================================================================
// evr_clock_delay.sv
// Clock delay line of kit delay cells
// =============================================================================

module evr_clock_delay #(
    parameter int LENGTH = 8
) (
    input  logic clk_in,
    output logic clk_out
);

    logic [LENGTH:0] tap;

    assign tap[0] = clk_in;

    for (genvar i = 0; i < LENGTH; i++) begin : gen_stage
        sg13g2_dlygate4sd3_1 u_cell (
            .A (tap[i]),
            .X (tap[i+1])
        );
    end

    assign clk_out = tap[LENGTH];

endmodule
