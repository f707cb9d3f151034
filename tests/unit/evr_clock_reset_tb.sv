// =============================================================================
// evr_clock_reset_tb.sv
// Clock mux, gate and reset synchronizer testbench
// =============================================================================

`timescale 1ns / 1ps

module evr_clock_reset_tb;

    logic       rx_clk          = 1'b0;
    logic       ev_clk          = 1'b0;
    logic       reg_clk         = 1'b0;
    logic       scan_clk        = 1'b0;
    logic       rx_rst_n        = 1'b0;
    logic       ev_rst_n        = 1'b0;
    logic       reg_rst_n       = 1'b0;
    logic       scan_mode       = 1'b0;
    logic       scan_en         = 1'b0;
    logic       lookup_gate_en  = 1'b0;
    logic [7:0] channel_gate_en = '0;
    logic       rx_clk_root;
    logic       ev_clk_root;
    logic       reg_clk_root;
    logic       lookup_clk;
    logic [7:0] channel_clk;
    logic       rx_rst_n_rx;
    logic       ev_rst_n_ev;
    logic       reg_rst_n_reg;
    logic       rx_rst_n_ev;
    logic       ev_rst_n_rx;
    logic       ev_rst_n_reg;
    logic       reg_rst_n_ev;

    initial forever #3.571 ev_clk = ~ev_clk;
    initial begin
        #1.3;
        forever #3.571 rx_clk = ~rx_clk;
    end
    initial begin
        #0.7;
        forever #10.0 reg_clk = ~reg_clk;
    end
    initial begin
        #2.1;
        forever #20.0 scan_clk = ~scan_clk;
    end

    evr_clock_reset u_clock_reset (
        .rx_clk          (rx_clk),
        .ev_clk          (ev_clk),
        .reg_clk         (reg_clk),
        .scan_clk        (scan_clk),
        .rx_rst_n        (rx_rst_n),
        .ev_rst_n        (ev_rst_n),
        .reg_rst_n       (reg_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .lookup_gate_en  (lookup_gate_en),
        .channel_gate_en (channel_gate_en),
        .rx_clk_root     (rx_clk_root),
        .ev_clk_root     (ev_clk_root),
        .reg_clk_root    (reg_clk_root),
        .lookup_clk      (lookup_clk),
        .channel_clk     (channel_clk),
        .rx_rst_n_rx     (rx_rst_n_rx),
        .ev_rst_n_ev     (ev_rst_n_ev),
        .reg_rst_n_reg   (reg_rst_n_reg),
        .rx_rst_n_ev     (rx_rst_n_ev),
        .ev_rst_n_rx     (ev_rst_n_rx),
        .ev_rst_n_reg    (ev_rst_n_reg),
        .reg_rst_n_ev    (reg_rst_n_ev)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    // -------------------------------------------------------------------------
    // Clock roots and gates
    // -------------------------------------------------------------------------

    always @(rx_clk or scan_clk) begin
        #0.001;
        if (rx_clk_root !== (scan_mode ? scan_clk : rx_clk)) fail("rx_clk_root selects the wrong clock");
    end

    always @(ev_clk or scan_clk) begin
        #0.001;
        if (ev_clk_root !== (scan_mode ? scan_clk : ev_clk)) fail("ev_clk_root selects the wrong clock");
    end

    always @(reg_clk or scan_clk) begin
        #0.001;
        if (reg_clk_root !== (scan_mode ? scan_clk : reg_clk)) fail("reg_clk_root selects the wrong clock");
    end

    int lookup_edges = 0;
    int channel_edges [8];

    always @(posedge lookup_clk) lookup_edges++;
    for (genvar k = 0; k < 8; k++) begin : gen_count
        always @(posedge channel_clk[k]) channel_edges[k]++;
    end

    task automatic count_gated(input logic lookup_enable, input logic [7:0] channel_enable,
                               input logic test_enable, input int cycles);
        @(negedge ev_clk);
        lookup_gate_en  = lookup_enable;
        channel_gate_en = channel_enable;
        scan_en         = test_enable;
        lookup_edges    = 0;
        foreach (channel_edges[k]) channel_edges[k] = 0;
        repeat (cycles) @(negedge ev_clk);
        if (lookup_edges != ((lookup_enable | test_enable) ? cycles : 0)) begin
            fail($sformatf("lookup gate gave %0d edges", lookup_edges));
        end
        foreach (channel_edges[k]) begin
            if (channel_edges[k] != ((channel_enable[k] | test_enable) ? cycles : 0)) begin
                fail($sformatf("channel %0d gate gave %0d edges", k, channel_edges[k]));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Reset timing
    // -------------------------------------------------------------------------

    // Own-domain reset: cleared with no clock edge, released on the second edge
    task automatic check_own(input string name, ref logic raw, ref logic clk, ref logic synced);
        @(negedge clk);
        #0.3;
        raw = 1'b0;
        #0.01;
        if (synced !== 1'b0) fail($sformatf("%s not asserted at once", name));
        repeat (2) @(posedge clk);
        #0.3;
        raw = 1'b1;
        @(posedge clk);
        #0.01;
        if (synced !== 1'b0) fail($sformatf("%s released on the first edge", name));
        @(posedge clk);
        #0.01;
        if (synced !== 1'b1) fail($sformatf("%s not released on the second edge", name));
    endtask

    // Cross-domain view: asserted and released on the second destination edge
    task automatic check_view(input string name, ref logic raw, ref logic clk, ref logic view);
        repeat (3) @(posedge clk);
        #0.3;
        raw = 1'b0;
        @(posedge clk);
        #0.01;
        if (view !== 1'b1) fail($sformatf("%s asserted before the second edge", name));
        @(posedge clk);
        #0.01;
        if (view !== 1'b0) fail($sformatf("%s not asserted on the second edge", name));
        #0.3;
        raw = 1'b1;
        @(posedge clk);
        #0.01;
        if (view !== 1'b0) fail($sformatf("%s released before the second edge", name));
        @(posedge clk);
        #0.01;
        if (view !== 1'b1) fail($sformatf("%s not released on the second edge", name));
    endtask

    initial begin
        #100.0;
        rx_rst_n  = 1'b1;
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        #100.0;
        if (!(rx_rst_n_rx && ev_rst_n_ev && reg_rst_n_reg && rx_rst_n_ev && ev_rst_n_rx && ev_rst_n_reg
              && reg_rst_n_ev)) begin
            fail("a reset is still asserted after release");
        end

        // Functional mode gates
        count_gated(1'b0, 8'h00, 1'b0, 20);
        count_gated(1'b1, 8'hA5, 1'b0, 20);
        count_gated(1'b0, 8'h5A, 1'b0, 20);
        count_gated(1'b0, 8'h00, 1'b1, 20);

        // Every gate stays open while ev_rst_n is asserted
        @(negedge ev_clk);
        lookup_gate_en  = 1'b0;
        channel_gate_en = 8'h00;
        ev_rst_n        = 1'b0;
        @(negedge ev_clk);
        lookup_edges = 0;
        foreach (channel_edges[k]) channel_edges[k] = 0;
        repeat (4) @(negedge ev_clk);
        if (lookup_edges != 4 || channel_edges[3] != 4) fail("a gate closed during ev reset");
        ev_rst_n = 1'b1;
        repeat (3) @(negedge ev_clk);
        count_gated(1'b0, 8'h00, 1'b0, 10);

        // Resets and views in functional mode
        check_own("rx_rst_n_rx", rx_rst_n, rx_clk, rx_rst_n_rx);
        check_own("ev_rst_n_ev", ev_rst_n, ev_clk, ev_rst_n_ev);
        check_own("reg_rst_n_reg", reg_rst_n, reg_clk, reg_rst_n_reg);
        check_view("rx_rst_n_ev", rx_rst_n, ev_clk, rx_rst_n_ev);
        check_view("ev_rst_n_rx", ev_rst_n, rx_clk, ev_rst_n_rx);
        check_view("ev_rst_n_reg", ev_rst_n, reg_clk, ev_rst_n_reg);
        check_view("reg_rst_n_ev", reg_rst_n, ev_clk, reg_rst_n_ev);

        // Shift mode holds every reset released and every gate open
        #50.0;
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        rx_rst_n  = 1'b0;
        ev_rst_n  = 1'b0;
        reg_rst_n = 1'b0;
        repeat (200) begin
            #1.0;
            if (!(rx_rst_n_rx && ev_rst_n_ev && reg_rst_n_reg && rx_rst_n_ev && ev_rst_n_rx && ev_rst_n_reg
                  && reg_rst_n_ev)) begin
                fail("a reset asserted in shift mode");
            end
        end
        @(negedge scan_clk);
        lookup_edges = 0;
        repeat (5) @(negedge scan_clk);
        if (lookup_edges != 5) fail("lookup gate closed in shift mode");

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #1.0ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
