// =============================================================================
// evr_sram_action.sv
// Action list, 256 x 64 single-port SRAM with half masks
// =============================================================================

module evr_sram_action (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [1:0]  write_half,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // A host write carries one 32-bit action, so the mask selects its half
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({{32{write_half[1]}}, {32{write_half[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

endmodule
