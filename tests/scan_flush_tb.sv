// =============================================================================
// scan_flush_tb.sv
// Shift-mode testbench of the stitched netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam realtime SCAN_PERIOD = 40.0;
    localparam int      MAX_CYCLES  = 8192;

    logic        scan_clk = 1'b0;
    logic [15:0] scan_in  = 16'h0000;
    logic [15:0] scan_out;
    logic [7:0]  pulse_out;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_irq;

    // Functional clocks stay low. The reset pins are held asserted, because
    // shift mode must keep every flop out of reset whatever they show.
    sora_evr dut (
        .rx_clk    (1'b0),
        .link_data (16'h0000),
        .link_k    (2'b00),
        .ev_clk    (1'b0),
        .scan_clk  (scan_clk),
        .rx_rst_n  (1'b0),
        .ev_rst_n  (1'b0),
        .reg_rst_n (1'b0),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .pulse_out (pulse_out),
        .reg_clk   (1'b0),
        .reg_req   (1'b0),
        .reg_wr    (1'b0),
        .reg_addr  (16'h0000),
        .reg_wdata (32'h0),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .reg_irq   (reg_irq)
    );

    logic [15:0] pattern [MAX_CYCLES];
    string       pattern_file;
    int          cycles;

    // scan_out is sampled a quarter period before each rising edge of
    // scan_clk, and the next scan_in bit is applied a quarter period earlier.
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "+patterns and +cycles are required");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES);
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #(SCAN_PERIOD / 4);
            $display("OUT %0d %b", cycle, scan_out);
            #(SCAN_PERIOD / 4);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2);
            scan_clk = 1'b0;
        end
        $finish;
    end

endmodule
