--- a/rtl/evr_reg_port.sv
+++ b/rtl/evr_reg_port.sv
@@ -82,6 +82,8 @@
     // and is out of reset, so that a stale done can never answer it.
     assign accept = reg_req & ~request & ~reg_ack & ~done_reg & ev_rst_n_reg;
 
+    // reg_rdata is zero outside a read's acknowledge, because the host bus
+    // ORs the read data of all its blocks.
     always_ff @(posedge reg_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             request   <= 1'b0;
@@ -93,9 +95,10 @@
             end else if (request && done_reg && ev_rst_n_reg) begin
                 request   <= 1'b0;
                 reg_ack   <= 1'b1;
-                reg_rdata <= read_data;
+                reg_rdata <= held_wr ? 32'h0 : read_data;
             end else if (reg_ack && !reg_req && !done_reg) begin
-                reg_ack <= 1'b0;
+                reg_ack   <= 1'b0;
+                reg_rdata <= 32'h0;
             end
         end
     end
