// =============================================================================
// evr_pulse_gen.sv
// Channel output pulse of programmed width
// =============================================================================

module evr_pulse_gen (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       fire,
    input  logic [7:0] width,
    output logic       pulse
);

    logic [7:0] remaining;

    // A fire while high restarts the width count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse     <= 1'b0;
            remaining <= '0;
        end else if (fire) begin
            pulse     <= 1'b1;
            remaining <= width - 1'b1;
        end else if (remaining != '0) begin
            remaining <= remaining - 1'b1;
        end else begin
            pulse <= 1'b0;
        end
    end

endmodule
