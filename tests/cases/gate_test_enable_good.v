// =============================================================================
// gate_test_enable_good.v
// Gates fed from scan_en through buffers and ports
// =============================================================================

module unit_a (clk, enable, scan_en, gated_clk);
  input clk;
  input enable;
  input scan_en;
  output [1:0] gated_clk;
  wire clk;
  wire enable;
  wire scan_en;
  wire [1:0] gated_clk;
  wire scan_en_local;
  sg13g2_buf_2 scan_buffer (
    .A(scan_en),
    .X(scan_en_local)
  );
  sg13g2_slgcp_1 u_first_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk[0]),
    .SCE(scan_en_local)
  );
  sg13g2_slgcp_1 u_second_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk[1]),
    .SCE(scan_en)
  );
endmodule

module unit_b (clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input [1:0] test_enable;
  output gated_clk;
  wire clk;
  wire enable;
  wire [1:0] test_enable;
  wire gated_clk;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(test_enable[1])
  );
endmodule

module sora_evr (ev_clk, scan_en, scan_mode, enable, gated);
  input ev_clk;
  input scan_en;
  input scan_mode;
  input enable;
  output [2:0] gated;
  wire ev_clk;
  wire scan_en;
  wire scan_mode;
  wire enable;
  wire [2:0] gated;
  wire scan_en_buffered;
  wire scan_en_copy;
  sg13g2_buf_4 input_buffer (
    .A(scan_en),
    .X(scan_en_buffered)
  );
  assign scan_en_copy = scan_en_buffered;
  unit_a u_unit_a (
    .clk(ev_clk),
    .enable(enable),
    .gated_clk(gated[1:0]),
    .scan_en(scan_en_buffered)
  );
  unit_b u_unit_b (
    .clk(ev_clk),
    .enable(enable),
    .gated_clk(gated[2]),
    .test_enable({ scan_en_copy, scan_mode })
  );
endmodule
