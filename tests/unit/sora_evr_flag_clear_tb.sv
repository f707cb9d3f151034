// =============================================================================
// sora_evr_flag_clear_tb.sv
// Single channel flag clears on an idle channel
// =============================================================================

`timescale 1ns/1ps

module sora_evr_flag_clear_tb;

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    localparam real EV_PERIOD  = 7.142;
    localparam real REG_PERIOD = 20.0;
    localparam real RX_PHASE   = 0.4;
    localparam real RESET_NS   = 600.0;
    localparam real WATCHDOG   = 2.0e6;

    localparam int CHANNEL          = 6;
    localparam int CONFLICT_DELAY   = 200;
    localparam int CONFLICT_WIDTH   = 4;
    localparam int OVERFLOW_ACTIONS = 260;
    localparam int OVERFLOW_DELAY   = 3000;
    localparam int OVERFLOW_SPACING = 4;
    localparam int QUEUE_CAPACITY   = 258;

    localparam logic [7:0] CODE_CONFLICT = 8'h31;
    localparam logic [7:0] CODE_OVERFLOW = 8'h32;
    localparam logic [7:0] CODE_IDLE     = 8'hBC;

    localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
    localparam logic [15:0] ADDR_STATUS     = 16'h0002;
    localparam logic [15:0] ADDR_FLAGS      = 16'h0003;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
    localparam logic [15:0] ADDR_CH_STATUS  = 16'h0010;
    localparam logic [15:0] ADDR_MAP        = 16'h0100;
    localparam logic [15:0] ADDR_ACTION     = 16'h0200;

    localparam logic [31:0] CONFLICT_BIT = 32'(1) << (16 + CHANNEL);
    localparam logic [31:0] OVERFLOW_BIT = 32'(1) << (24 + CHANNEL);

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    logic ev_clk  = 1'b0;
    logic rx_clk  = 1'b0;
    logic reg_clk = 1'b0;

    always #(EV_PERIOD / 2.0) ev_clk = ~ev_clk;

    initial begin
        #(RX_PHASE * EV_PERIOD);
        forever #(EV_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    initial begin
        #3.3;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic        rx_rst_n  = 1'b0;
    logic        ev_rst_n  = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [15:0] link_data = {CODE_IDLE, 8'h00};
    logic [1:0]  link_k    = 2'b10;
    logic [15:0] scan_out;
    logic [7:0]  pulse_out;
    logic        reg_req   = 1'b0;
    logic        reg_wr    = 1'b0;
    logic [15:0] reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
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
    // Checks
    // -------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string what);
        $display("ERROR %0.1f ns: %s", $realtime, what);
        errors++;
    endfunction

    // Pulse count
    int         pulses [8];
    logic [7:0] pulse_last = '0;

    always @(posedge ev_clk) begin
        for (int k = 0; k < 8; k++)
            if (pulse_out[k] && !pulse_last[k])
                pulses[k]++;
        pulse_last <= pulse_out;
    end

    // -------------------------------------------------------------------------
    // Host
    // -------------------------------------------------------------------------

    // Inputs change 2 ns after the reg_clk edge
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int cycles;
        @(posedge reg_clk);
        #2;
        reg_req   = 1'b1;
        reg_wr    = write;
        reg_addr  = address;
        reg_wdata = data;
        cycles    = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (!reg_ack && cycles < 100);
        if (!reg_ack)
            fail($sformatf("no acknowledge at address 0x%04h", address));
        read_data = reg_rdata;
        #2;
        reg_req = 1'b0;
        do begin
            @(posedge reg_clk);
        end while (reg_ack);
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what);
        logic [31:0] data;
        access(1'b0, address, 32'h0, data);
        if (data !== value)
            fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, data, address, value));
    endtask

    task automatic irq_expect(logic value, string what);
        if (reg_irq !== value)
            fail($sformatf("%s: reg_irq %b, expected %b", what, reg_irq, value));
    endtask

    // -------------------------------------------------------------------------
    // Link
    // -------------------------------------------------------------------------

    // Idle words carry a K character in the code byte, so they are no event
    task automatic send_event(logic [7:0] code);
        @(posedge rx_clk);
        #1;
        link_data = {code, 8'h00};
        link_k    = 2'b00;
        @(posedge rx_clk);
        #1;
        link_data = {CODE_IDLE, 8'h00};
        link_k    = 2'b10;
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge ev_clk);
    endtask

    function automatic logic [31:0] action(bit last, int channel, int width, int delay);
        return {last, 3'(channel), 8'(width), 20'(delay)};
    endfunction

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        #(WATCHDOG);
        fail("watchdog expired");
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        logic [31:0] data;
        int          waited;

        // Resets
        #(RESET_NS);
        rx_rst_n  = 1'b1;
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(posedge reg_clk);

        waited = 0;
        do begin
            access(1'b0, ADDR_STATUS, 32'h0, data);
            waited++;
        end while (data[0] !== 1'b1 && waited < 50);
        if (data[0] !== 1'b1)
            fail("LINK_RUNNING never rose");

        // Tables
        reg_write(ADDR_ACTION + 16'd0, action(1'b0, CHANNEL, CONFLICT_WIDTH, CONFLICT_DELAY));
        reg_write(ADDR_ACTION + 16'd1, action(1'b1, CHANNEL, CONFLICT_WIDTH, CONFLICT_DELAY));
        for (int i = 0; i < OVERFLOW_ACTIONS; i++)
            reg_write(ADDR_ACTION + 16'(2 + i),
                      action(i == OVERFLOW_ACTIONS - 1, CHANNEL, 1,
                             OVERFLOW_DELAY + OVERFLOW_SPACING * i));
        for (int code = 0; code < 256; code++)
            reg_write(ADDR_MAP + 16'(code), 32'h0);
        reg_write(ADDR_MAP + 16'(CODE_CONFLICT), {16'h0, 8'd1, 8'd0});
        reg_write(ADDR_MAP + 16'(CODE_OVERFLOW), {16'h0, 8'(OVERFLOW_ACTIONS / 2), 8'd1});
        reg_write(ADDR_CONTROL, 32'h1);

        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after reset");
        irq_expect(1'b0, "after reset");
        pulses = '{default: 0};

        // Equal times, CONFLICT set
        send_event(CODE_CONFLICT);
        wait_cycles(CONFLICT_DELAY + 100);
        if (pulses[CHANNEL] != 1)
            fail($sformatf("conflict event gave %0d pulses, expected 1", pulses[CHANNEL]));
        reg_expect(ADDR_FLAGS, CONFLICT_BIT, "FLAGS after the conflict event");

        // Full queue, OVERFLOW set
        send_event(CODE_OVERFLOW);
        wait_cycles(1000);
        reg_expect(ADDR_CH_STATUS + 16'(CHANNEL), QUEUE_CAPACITY, "CH_STATUS of the full queue");
        waited = 0;
        while (pulses[CHANNEL] < 1 + QUEUE_CAPACITY && waited < 4 * OVERFLOW_DELAY) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(200);
        foreach (pulses[k])
            if (pulses[k] != (k == CHANNEL ? 1 + QUEUE_CAPACITY : 0))
                fail($sformatf("channel %0d gave %0d pulses", k, pulses[k]));
        reg_expect(ADDR_FLAGS, CONFLICT_BIT | OVERFLOW_BIT, "FLAGS after the overflow event");

        // Channel idle
        reg_expect(ADDR_STATUS, 32'h1, "STATUS before the clears");
        wait_cycles(50);

        // CONFLICT cleared alone
        reg_write(ADDR_IRQ_ENABLE, CONFLICT_BIT);
        irq_expect(1'b1, "CONFLICT enabled");
        reg_write(ADDR_FLAGS, CONFLICT_BIT);
        irq_expect(1'b0, "after the CONFLICT clear");
        reg_expect(ADDR_FLAGS, OVERFLOW_BIT, "FLAGS after the CONFLICT clear");

        // OVERFLOW cleared alone
        reg_write(ADDR_IRQ_ENABLE, OVERFLOW_BIT);
        irq_expect(1'b1, "OVERFLOW enabled");
        reg_write(ADDR_FLAGS, OVERFLOW_BIT);
        irq_expect(1'b0, "after the OVERFLOW clear");
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after the OVERFLOW clear");

        reg_write(ADDR_IRQ_ENABLE, 32'h0);
        if (pulse_out !== 8'h00)
            fail($sformatf("pulse_out 0x%02h at the end", pulse_out));

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
