// =============================================================================
// power_idle_tb.sv
// Idle link after a short burst, for the idle power estimate
// =============================================================================

`timescale 1ns/1ps

module power_idle_tb;

    localparam realtime    PERIOD        = 7.142;
    localparam realtime    REG_PERIOD    = 20.0;
    localparam realtime    RESET_LENGTH  = 400.0;
    localparam logic [17:0] IDLE_WORD    = {2'b11, 8'hBC, 8'hBC};
    localparam int         CODES         = 4;
    localparam int         BURST         = 32;
    localparam int         DELAY         = 40;
    localparam int         DRAIN_CYCLES  = 400;

    localparam logic [15:0] ADDR_CONTROL = 16'h0001;
    localparam logic [15:0] ADDR_STATUS  = 16'h0002;
    localparam logic [15:0] ADDR_FLAGS   = 16'h0003;
    localparam logic [15:0] ADDR_MAP     = 16'h0100;
    localparam logic [15:0] ADDR_ACTION  = 16'h0200;

    logic        rx_clk    = 1'b0;
    logic        ev_clk    = 1'b0;
    logic        reg_clk   = 1'b0;
    logic        rx_rst_n  = 1'b0;
    logic        ev_rst_n  = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [15:0] link_data;
    logic [1:0]  link_k;
    logic [15:0] scan_out;
    logic [7:0]  pulse_out;
    logic        reg_req   = 1'b0;
    logic        reg_wr    = 1'b0;
    logic [15:0] reg_addr  = 16'h0000;
    logic [31:0] reg_wdata = 32'h0;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_irq;

    sora_evr dut (
        .rx_clk    (rx_clk),
        .link_data (link_data),
        .link_k    (link_k),
        .ev_clk    (ev_clk),
        .scan_clk  (1'b0),
        .rx_rst_n  (rx_rst_n),
        .ev_rst_n  (ev_rst_n),
        .reg_rst_n (reg_rst_n),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'h0000),
        .scan_out  (scan_out),
        .pulse_out (pulse_out),
        .reg_clk   (reg_clk),
        .reg_req   (reg_req),
        .reg_wr    (reg_wr),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .reg_irq   (reg_irq)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial forever #(PERIOD / 2.0) ev_clk = ~ev_clk;

    initial begin
        #(PERIOD / 2.0);
        forever #(PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    initial forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

    // -------------------------------------------------------------------------
    // Pulse count
    // -------------------------------------------------------------------------

    int   rises [8];
    logic [7:0] previous = 8'h00;
    int   errors;

    always @(negedge ev_clk) begin
        for (int k = 0; k < 8; k++)
            if (pulse_out[k] && !previous[k])
                rises[k]++;
        previous = pulse_out;
    end

    // -------------------------------------------------------------------------
    // Link and host
    // -------------------------------------------------------------------------

    task automatic send_word(logic [17:0] word);
        @(negedge rx_clk);
        {link_k, link_data} = word;
    endtask

    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
        @(negedge reg_clk);
        reg_wr    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        while (reg_ack !== 1'b1)
            @(negedge reg_clk);
        read_data = reg_rdata;
        reg_req   = 1'b0;
        while (reg_ack !== 1'b0)
            @(negedge reg_clk);
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                              string what);
        logic [31:0] data;
        reg_access(1'b0, address, 32'h0, data);
        if ((data & mask) !== (value & mask)) begin
            $display("ERROR %s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, data,
                     value, mask);
            errors++;
        end
    endtask

    function automatic logic [31:0] action(bit last, int channel, int width, int delay);
        return {last, 3'(channel), 8'(width), 20'(delay)};
    endfunction

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // The burst puts eight actions into every channel's queue. Once they have
    // fired and the host has seen every queue empty, the link carries idle
    // characters alone and the host stays quiet for the idle window.
    initial begin
        string   path;
        int      idle_cycles;
        int      fired;
        realtime window_start;

        if (!$value$plusargs("vcd=%s", path) || !$value$plusargs("idle_cycles=%d", idle_cycles))
            $fatal(1, "+vcd and +idle_cycles are required");
        {link_k, link_data} = IDLE_WORD;

        #(RESET_LENGTH);
        rx_rst_n  = 1'b1;
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        repeat (8) @(negedge ev_clk);

        for (int code = 0; code < CODES; code++) begin
            reg_write(ADDR_ACTION + 16'(2 * (8'h20 + code)), action(1'b0, 2 * code, 1, DELAY));
            reg_write(ADDR_ACTION + 16'(2 * (8'h20 + code) + 1), action(1'b1, 2 * code + 1, 1, DELAY));
            reg_write(ADDR_MAP + 16'(8'h20 + code), {16'h0, 8'd1, 8'(8'h20 + code)});
        end
        reg_write(ADDR_CONTROL, 32'h1);
        repeat (16) @(negedge ev_clk);
        reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.LINK_RUNNING");

        for (int n = 0; n < BURST; n++)
            send_word({2'b00, 8'(8'h20 + n % CODES), 8'(n)});
        send_word(IDLE_WORD);

        repeat (DRAIN_CYCLES) @(negedge ev_clk);
        reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_FF01, "STATUS, every queue empty");
        reg_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF, "FLAGS");
        for (int k = 0; k < 8; k++)
            if (rises[k] != BURST / CODES) begin
                $display("ERROR channel %0d fired %0d pulses, %0d expected", k, rises[k], BURST / CODES);
                errors++;
            end

        // Idle window
        repeat (8) @(negedge ev_clk);
        fired = rises.sum();
        @(posedge ev_clk);
        window_start = $realtime;
        $dumpfile(path);
        $dumpvars(0, dut);
        repeat (idle_cycles) @(posedge ev_clk);
        $display("IDLE WINDOW %0.3f %0.3f ns, %0d ev_clk cycles", window_start, $realtime, idle_cycles);
        if (rises.sum() != fired || pulse_out !== 8'h00 || reg_ack !== 1'b0) begin
            $display("ERROR outputs moved in the idle window");
            errors++;
        end
        if (errors == 0)
            $display("IDLE PASS");
        else
            $display("IDLE FAIL");
        $finish;
    end

endmodule
