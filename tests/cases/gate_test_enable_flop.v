// =============================================================================
// gate_test_enable_flop.v
// Second gate's SCE from a flop output
// =============================================================================

module sora_evr (ev_clk, scan_en, scan_mode, enable, gated);
  input ev_clk;
  input scan_en;
  input scan_mode;
  input enable;
  output [1:0] gated;
  wire ev_clk;
  wire scan_en;
  wire scan_mode;
  wire enable;
  wire [1:0] gated;
  wire scan_en_buffered;
  wire test_enable;
  sg13g2_buf_4 input_buffer (
    .A(scan_en),
    .X(scan_en_buffered)
  );
  sg13g2_slgcp_1 u_good_gate (
    .CLK(ev_clk),
    .GATE(enable),
    .GCLK(gated[0]),
    .SCE(scan_en_buffered)
  );
  sg13g2_dfrbpq_1 test_flop (
    .CLK(ev_clk),
    .D(scan_en_buffered),
    .Q(test_enable),
    .RESET_B(enable)
  );
  sg13g2_slgcp_1 u_bad_gate (
    .CLK(ev_clk),
    .GATE(enable),
    .GCLK(gated[1]),
    .SCE(test_enable)
  );
endmodule
