// =============================================================================
// gate_test_enable_no_gate.v
// Netlist without any clock gate
// =============================================================================

module sora_evr (ev_clk, scan_en, d, q);
  input ev_clk;
  input scan_en;
  input d;
  output q;
  wire ev_clk;
  wire scan_en;
  wire d;
  wire q;
  sg13g2_dfrbpq_1 flop (
    .CLK(ev_clk),
    .D(d),
    .Q(q),
    .RESET_B(scan_en)
  );
endmodule
