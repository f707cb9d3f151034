// =============================================================================
// evr_link_in.sv
// Link word pin registers on rx_clk
// =============================================================================

module evr_link_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] link_data,
    input  logic [1:0]  link_k,
    output logic [17:0] rx_word
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_word <= '0;
        end else begin
            rx_word <= {link_k, link_data};
        end
    end

endmodule
