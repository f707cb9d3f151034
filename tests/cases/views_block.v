// =============================================================================
// views_block.v
// Small block for the view read-back cases
// =============================================================================

module views_block (clk, rst_n, data_in, data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output data_out;

 wire data_q;
 wire data_q_n;
 wire spare_q;
 wire spare_q_n;

 sg13g2_dfrbp_1 data_reg (.CLK(clk), .D(data_in[0]), .RESET_B(rst_n), .Q(data_q), .Q_N(data_q_n));
 sg13g2_dfrbp_1 spare_reg (.CLK(clk), .D(data_in[1]), .RESET_B(rst_n), .Q(spare_q), .Q_N(spare_q_n));
 sg13g2_buf_2 output_buffer (.A(data_q), .X(data_out));
endmodule
