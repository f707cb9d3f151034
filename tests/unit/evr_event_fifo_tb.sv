// =============================================================================
// evr_event_fifo_tb.sv
// Event FIFO unit testbench behind a regional gate
// =============================================================================

`timescale 1ns / 1ps

module evr_event_fifo_tb;

    localparam realtime PERIOD = 7.142;

    logic        ev_clk         = 1'b0;
    logic        rst_n          = 1'b0;
    logic        push_valid     = 1'b0;
    logic [7:0]  push_code      = '0;
    logic [23:0] push_time      = '0;
    logic        pop            = 1'b0;
    logic        pop_request    = 1'b0;
    logic        overflow_clear = 1'b0;
    logic        valid;
    logic [7:0]  code;
    logic [23:0] time_stamp;
    logic        busy;
    logic        overflow;
    logic        lookup_clk;
    logic        gate_enable;

    initial begin
        forever #(PERIOD / 2.0) ev_clk = ~ev_clk;
    end

    // The consumer asks for the gate in the cycle that it pops, as the lookup
    // does, and reset opens it as in the clock and reset unit.
    assign gate_enable = push_valid | busy | pop_request | overflow_clear | ~rst_n;
    assign pop         = pop_request & valid;

    evr_clock_gate u_gate (
        .clk         (ev_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clk   (lookup_clk)
    );

    evr_event_fifo u_fifo (
        .clk            (lookup_clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .push_valid     (push_valid),
        .push_code      (push_code),
        .push_time      (push_time),
        .pop            (pop),
        .valid          (valid),
        .code           (code),
        .time_stamp     (time_stamp),
        .busy           (busy),
        .overflow       (overflow),
        .overflow_clear (overflow_clear)
    );

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    logic [31:0] model [$];
    logic        model_overflow = 1'b0;
    int          errors  = 0;
    int          pushes  = 0;
    int          drops   = 0;
    int          pops    = 0;
    int          gated   = 0;
    int          serial  = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    always @(posedge ev_clk) begin
        if (rst_n) begin
            bit full;
            full = model.size() == 16;
            if (!gate_enable) gated++;
            if (pop_request && model.size() != 0) begin
                void'(model.pop_front());
                pops++;
            end
            if (push_valid && !full) begin
                model.push_back({push_code, push_time});
                pushes++;
            end
            if (push_valid && full) begin
                model_overflow = 1'b1;
                drops++;
            end else if (overflow_clear) begin
                model_overflow = 1'b0;
            end
        end
    end

    always @(negedge ev_clk) begin
        if (rst_n) begin
            if (valid !== (model.size() != 0)) fail($sformatf("valid %b with %0d entries", valid, model.size()));
            if (busy !== valid) fail("busy differs from valid");
            if (overflow !== model_overflow) fail($sformatf("overflow %b, expected %b", overflow, model_overflow));
            if (model.size() != 0 && {code, time_stamp} !== model[0]) begin
                fail($sformatf("head %h, expected %h", {code, time_stamp}, model[0]));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    task automatic drive(input bit push, input bit take, input bit clear);
        @(negedge ev_clk);
        push_valid     = push;
        serial         = serial + 1;
        push_code      = 8'(serial);
        push_time      = 24'($urandom);
        pop_request    = take;
        overflow_clear = clear;
    endtask

    initial begin
        int push_percent;
        int pop_percent;
        repeat (4) @(negedge ev_clk);
        rst_n = 1'b1;
        repeat (4) drive(0, 0, 0);

        // A push opens the gate itself and is captured on that edge
        drive(1, 0, 0);
        drive(0, 0, 0);
        repeat (5) drive(0, 0, 0);
        drive(0, 1, 0);
        repeat (5) drive(0, 0, 0);

        // Pop and push together at one entry and at two entries
        drive(1, 0, 0);
        drive(1, 1, 0);
        drive(1, 1, 0);
        drive(1, 0, 0);
        drive(1, 1, 0);
        repeat (3) drive(0, 1, 0);
        drive(0, 0, 0);

        // Fill past full, then pop while pushing at full, then clear
        repeat (20) drive(1, 0, 0);
        drive(1, 1, 0);
        drive(0, 0, 1);
        drive(1, 0, 1);
        drive(0, 0, 0);
        drive(0, 0, 1);
        repeat (20) drive(0, 1, 0);
        repeat (10) drive(0, 0, 0);

        // Random traffic in phases of load
        for (int phase = 0; phase < 40; phase++) begin
            push_percent = $urandom_range(0, 100);
            pop_percent  = $urandom_range(0, 100);
            for (int i = 0; i < 400; i++) begin
                drive($urandom_range(1, 100) <= push_percent,
                      $urandom_range(1, 100) <= pop_percent,
                      $urandom_range(0, 49) == 0);
            end
            repeat ($urandom_range(0, 20)) drive(0, 0, 0);
        end
        repeat (40) drive(0, 1, 0);

        // Reset while holding entries, then a push in the first cycle after
        repeat (8) drive(1, 0, 0);
        rst_n = 1'b0;
        model.delete();
        model_overflow = 1'b0;
        drive(0, 0, 0);
        if (valid !== 1'b0 || overflow !== 1'b0) fail("reset left entries or the flag");
        rst_n = 1'b1;
        drive(1, 0, 0);
        drive(0, 1, 0);
        repeat (4) drive(0, 0, 0);

        $display("pushes %0d, drops %0d, pops %0d, gated cycles %0d", pushes, drops, pops, gated);
        if (drops < 10 || gated < 100) fail("too few drops or gated cycles");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #5.0ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
