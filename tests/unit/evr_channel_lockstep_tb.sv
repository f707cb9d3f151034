// =============================================================================
// evr_channel_lockstep_tb.sv
// Channel against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module evr_channel_lockstep_tb;

    parameter int FIFO_DEPTH = 5;

    localparam real PERIOD = 7.142;

    `include "lockstep_compare.svh"

    // -------------------------------------------------------------------------
    // Clock, reset and regional gate
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic hold_open = 1'b0;
    logic gate_enable;
    logic channel_clk;

    always #(PERIOD / 2.0) clk = ~clk;

    logic        push_valid = 1'b0;
    logic [23:0] push_time = '0;
    logic [7:0]  push_width = '0;
    logic [23:0] seq_time = '0;
    logic        late_clear = 1'b0;
    logic        conflict_clear = 1'b0;
    logic        overflow_clear = 1'b0;

    logic [3:0]  pop_gray_ref;
    logic        busy_ref;
    logic        pulse_ref;
    logic        late_ref;
    logic        conflict_ref;
    logic        overflow_ref;
    logic [8:0]  entry_count_ref;

    logic [3:0]  pop_gray_new;
    logic        busy_new;
    logic        pulse_new;
    logic        late_new;
    logic        conflict_new;
    logic        overflow_new;
    logic [8:0]  entry_count_new;

    // Both channels share the gate, opened as at the top level from the
    // released channel's busy. A busy that differs is a mismatch already.
    assign gate_enable = push_valid | busy_ref | late_clear | conflict_clear | overflow_clear
                       | ~rst_n | hold_open;

    evr_clock_gate_ref u_region_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
    );

    // -------------------------------------------------------------------------
    // Release 1.2 and current channel
    // -------------------------------------------------------------------------

    evr_channel_ref #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_ref (
        .clk            (channel_clk),
        .rst_n          (rst_n),
        .seq_time       (seq_time),
        .push_valid     (push_valid),
        .push_time      (push_time),
        .push_width     (push_width),
        .pop_gray       (pop_gray_ref),
        .busy           (busy_ref),
        .pulse          (pulse_ref),
        .late           (late_ref),
        .conflict       (conflict_ref),
        .overflow       (overflow_ref),
        .late_clear     (late_clear),
        .conflict_clear (conflict_clear),
        .overflow_clear (overflow_clear),
        .entry_count    (entry_count_ref)
    );

    evr_channel #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_new (
        .clk            (channel_clk),
        .rst_n          (rst_n),
`ifdef CURRENT_SCAN_EN
        .scan_en        (scan_en),
`endif
        .seq_time       (seq_time),
        .push_valid     (push_valid),
        .push_time      (push_time),
        .push_width     (push_width),
        .pop_gray       (pop_gray_new),
        .busy           (busy_new),
        .pulse          (pulse_new),
        .late           (late_new),
        .conflict       (conflict_new),
        .overflow       (overflow_new),
        .late_clear     (late_clear),
        .conflict_clear (conflict_clear),
        .overflow_clear (overflow_clear),
        .entry_count    (entry_count_new)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Asserted anywhere in a cycle and released 1 ns after an edge. A release
    // at the edge itself races the gated clocks in simulation, which reach
    // their flops a delta cycle after the edge. The sequencer time restarts
    // at a random value.
    int          resets = 0;
    logic [23:0] time_after_reset = '0;

    initial begin
        repeat (3) @(posedge clk);
        #1.0 rst_n = 1'b1;
        forever begin
            repeat (2000 + random_below(40000)) @(posedge clk);
            #(0.5 + (PERIOD - 1.0) * real'(random_below(1000)) / 1000.0);
            time_after_reset = random_chance(2) ? 24'd0 : 24'(random_word());
            rst_n = 1'b0;
            resets++;
            repeat (1 + random_below(4)) @(posedge clk);
            #1.0 rst_n = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Credits, as the lookup keeps them
    // -------------------------------------------------------------------------

    logic [3:0] pop_arrived;
    logic [3:0] pop_counted;
    logic [4:0] credit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_arrived <= '0;
            pop_counted <= '0;
            credit      <= 5'(FIFO_DEPTH);
        end else begin
            pop_arrived <= pop_gray_ref;
            pop_counted <= pop_arrived;
            credit      <= credit - 5'(push_valid) + 5'(pop_arrived != pop_counted);
        end
    end

    // -------------------------------------------------------------------------
    // Push traffic
    // -------------------------------------------------------------------------

    // Each phase favours one kind of action: appends, inserts at random
    // places, times near the sequencer time (window entries and late ones),
    // repeats of recent times (conflicts), a fill far ahead (overflow) and
    // idle spans in which the queue drains.
    localparam int MODE_APPEND = 0;
    localparam int MODE_INSERT = 1;
    localparam int MODE_NEAR   = 2;
    localparam int MODE_REPEAT = 3;
    localparam int MODE_FILL   = 4;
    localparam int MODE_IDLE   = 5;

    int          mode = MODE_FILL;
    int          mode_left = 400;
    logic [23:0] append_time = '0;
    logic [23:0] recent_time [8];
    int          pushes = 0;

    function automatic logic [7:0] random_width();
        if (random_chance(16))
            return 8'(1 + random_below(255));
        return 8'(1 + random_below(6));
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_time       <= time_after_reset;
            push_valid     <= 1'b0;
            late_clear     <= 1'b0;
            conflict_clear <= 1'b0;
            overflow_clear <= 1'b0;
            append_time    <= time_after_reset + 24'd50;
            mode           <= MODE_FILL;
            mode_left      <= 400;
        end else begin
            logic        want;
            logic [23:0] next_time;

            seq_time <= seq_time + 24'd1;

            if (mode_left == 0) begin
                mode      <= random_below(6);
                mode_left <= 200 + random_below(4000);
            end else begin
                mode_left <= mode_left - 1;
            end

            case (mode)
                MODE_APPEND: want = !random_chance(4);
                MODE_INSERT: want = random_chance(6);
                MODE_NEAR:   want = random_chance(3);
                MODE_REPEAT: want = random_chance(2);
                MODE_FILL:   want = 1'b1;
                default:     want = 1'b0;
            endcase

            case (mode)
                MODE_APPEND: begin
                    if (24'(append_time - seq_time) > 24'd30000 || 24'(append_time - seq_time) < 24'd20)
                        next_time = seq_time + 24'd20 + 24'(random_below(50));
                    else
                        next_time = append_time + 24'(1 + random_below(4));
                end
                MODE_FILL: begin
                    if (24'(append_time - seq_time) > 24'd30000 || 24'(append_time - seq_time) < 24'd3000)
                        next_time = seq_time + 24'd3000 + 24'(random_below(2000));
                    else
                        next_time = append_time + 24'(1 + random_below(3));
                end
                MODE_INSERT: next_time = seq_time + 24'd20 + 24'(random_below(5000));
                MODE_NEAR:   next_time = seq_time - 24'd8 + 24'(random_below(48));
                default:     next_time = recent_time[random_below(8)] + 24'(random_below(3)) - 24'd1;
            endcase

            // The lookup's credit check: the push still on push_valid counts
            if (want && credit > 5'(push_valid)) begin
                push_valid <= 1'b1;
                push_time  <= next_time;
                push_width <= random_width();
                if (mode == MODE_APPEND || mode == MODE_FILL)
                    append_time <= next_time;
                recent_time[random_below(8)] <= next_time;
                pushes++;
            end else begin
                push_valid <= 1'b0;
                push_time  <= 24'(random_word());
                push_width <= 8'(random_word());
            end

            late_clear     <= random_chance(60);
            conflict_clear <= random_chance(60);
            overflow_clear <= random_chance(200);

            // Open spans stand for the other terms of the gate enable
            if (random_chance(300))
                hold_open <= ~hold_open;
        end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    int fires = 0;
    int late_sets = 0;
    int conflict_sets = 0;
    int overflow_sets = 0;
    int inserts = 0;
    int full_cycles = 0;
    logic pulse_seen = 1'b0;
    logic late_seen = 1'b0;
    logic conflict_seen = 1'b0;
    logic overflow_seen = 1'b0;
    logic inserting_seen = 1'b0;

    always @(negedge clk) begin
        cycle++;
        if (rst_n)
            checking = 1'b1;
        if (checking) begin
            compare("pop_gray", pop_gray_ref, pop_gray_new);
            compare("busy", busy_ref, busy_new);
            compare("pulse", pulse_ref, pulse_new);
            compare("late", late_ref, late_new);
            compare("conflict", conflict_ref, conflict_new);
            compare("overflow", overflow_ref, overflow_new);
            compare("entry_count", entry_count_ref, entry_count_new);
        end

        fires         += int'(pulse_ref && !pulse_seen);
        late_sets     += int'(late_ref && !late_seen);
        conflict_sets += int'(conflict_ref && !conflict_seen);
        overflow_sets += int'(overflow_ref && !overflow_seen);
        inserts       += int'(u_ref.u_queue_engine.inserting && !inserting_seen);
        full_cycles   += int'(entry_count_ref == 9'd258);
        pulse_seen     = pulse_ref;
        late_seen      = late_ref;
        conflict_seen  = conflict_ref;
        overflow_seen  = overflow_ref;
        inserting_seen = u_ref.u_queue_engine.inserting;

        if (cycle >= int'(cycles) || compare_limit()) begin
            report("evr_channel",
                   pushes > 0 && fires > 0 && inserts > 0 && late_sets > 0 && conflict_sets > 0
                   && overflow_sets > 0 && full_cycles > 0 && resets > 0,
                   $sformatf("%0d pushes, %0d pulses, %0d inserts, late %0d, conflict %0d, overflow %0d, %0d cycles full, %0d resets",
                             pushes, fires, inserts, late_sets, conflict_sets, overflow_sets,
                             full_cycles, resets));
            $finish;
        end
    end

endmodule
