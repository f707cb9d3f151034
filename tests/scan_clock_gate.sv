// =============================================================================
// scan_clock_gate.sv
// Latch-based clock gate model for netlist simulation
// =============================================================================

// The Liberty-derived cell models leave out the integrated clock gate, so
// this one stands in for it with the cell's pins.
module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
