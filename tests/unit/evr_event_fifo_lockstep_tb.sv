// =============================================================================
// evr_event_fifo_lockstep_tb.sv
// Event FIFO against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module evr_event_fifo_lockstep_tb;

    localparam real PERIOD = 7.142;

    `include "lockstep_compare.svh"

    // -------------------------------------------------------------------------
    // Clock, reset and regional gate
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic hold_open = 1'b0;
    logic gate_enable;
    logic lookup_clk;

    always #(PERIOD / 2.0) clk = ~clk;

    logic        push_valid = 1'b0;
    logic [7:0]  push_code = '0;
    logic [23:0] push_time = '0;
    logic        pop_wanted = 1'b0;
    logic        pop;
    logic        overflow_clear = 1'b0;

    logic        valid_ref;
    logic [7:0]  code_ref;
    logic [23:0] time_stamp_ref;
    logic        busy_ref;
    logic        overflow_ref;

    logic        valid_new;
    logic [7:0]  code_new;
    logic [23:0] time_stamp_new;
    logic        busy_new;
    logic        overflow_new;

    // The lookup gate, opened by a push, a held event and a clear
    assign gate_enable = push_valid | busy_ref | overflow_clear | ~rst_n | hold_open;

    evr_clock_gate_ref u_region_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    // The lookup pops only a valid head, in the same cycle
    assign pop = pop_wanted & valid_ref;

    // -------------------------------------------------------------------------
    // Release 1.2 and current FIFO
    // -------------------------------------------------------------------------

    evr_event_fifo_ref u_ref (
        .clk            (lookup_clk),
        .rst_n          (rst_n),
        .push_valid     (push_valid),
        .push_code      (push_code),
        .push_time      (push_time),
        .pop            (pop),
        .valid          (valid_ref),
        .code           (code_ref),
        .time_stamp     (time_stamp_ref),
        .busy           (busy_ref),
        .overflow       (overflow_ref),
        .overflow_clear (overflow_clear)
    );

    evr_event_fifo u_new (
        .clk            (lookup_clk),
        .rst_n          (rst_n),
`ifdef CURRENT_SCAN_EN
        .scan_en        (scan_en),
`endif
        .push_valid     (push_valid),
        .push_code      (push_code),
        .push_time      (push_time),
        .pop            (pop),
        .valid          (valid_new),
        .code           (code_new),
        .time_stamp     (time_stamp_new),
        .busy           (busy_new),
        .overflow       (overflow_new),
        .overflow_clear (overflow_clear)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    int resets = 0;

    initial begin
        repeat (3) @(posedge clk);
        #1.0 rst_n = 1'b1;
        forever begin
            repeat (1000 + random_below(30000)) @(posedge clk);
            #(0.5 + (PERIOD - 1.0) * real'(random_below(1000)) / 1000.0);
            rst_n = 1'b0;
            resets++;
            repeat (1 + random_below(4)) @(posedge clk);
            #1.0 rst_n = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Traffic
    // -------------------------------------------------------------------------

    // Push and pop rates change in phases, so that the queue runs empty,
    // holds one or two entries, fills and overflows.
    int push_rate = 2;
    int pop_rate = 2;
    int phase_left = 0;
    int pushes = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid     <= 1'b0;
            pop_wanted     <= 1'b0;
            overflow_clear <= 1'b0;
        end else begin
            if (phase_left == 0) begin
                push_rate  <= 1 + random_below(8);
                pop_rate   <= 1 + random_below(8);
                phase_left <= 50 + random_below(3000);
            end else begin
                phase_left <= phase_left - 1;
            end

            push_valid <= random_chance(push_rate);
            push_code  <= 8'(random_word());
            push_time  <= 24'(random_word());
            pop_wanted <= random_chance(pop_rate);
            pushes     += int'(push_valid);

            overflow_clear <= random_chance(100);
            if (random_chance(300))
                hold_open <= ~hold_open;
        end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    int   pops = 0;
    int   full_cycles = 0;
    int   overflow_sets = 0;
    logic overflow_seen = 1'b0;

    always @(negedge clk) begin
        cycle++;
        if (rst_n)
            checking = 1'b1;
        if (checking) begin
            compare("valid", valid_ref, valid_new);
            compare("busy", busy_ref, busy_new);
            compare("overflow", overflow_ref, overflow_new);
            compare_when(valid_ref, "code", code_ref, code_new);
            compare_when(valid_ref, "time_stamp", time_stamp_ref, time_stamp_new);
        end

        pops          += int'(pop && rst_n);
        full_cycles   += int'(u_ref.count == 5'd16);
        overflow_sets += int'(overflow_ref && !overflow_seen);
        overflow_seen  = overflow_ref;

        if (cycle >= int'(cycles) || compare_limit()) begin
            report("evr_event_fifo", pops > 0 && full_cycles > 0 && overflow_sets > 0 && resets > 0,
                   $sformatf("%0d pushes, %0d pops, %0d cycles full, overflow %0d, %0d resets",
                             pushes, pops, full_cycles, overflow_sets, resets));
            $finish;
        end
    end

endmodule
