// =============================================================================
// sora_evr_tb_cases.svh
// Test cases of the top-level testbench
// =============================================================================

    // -------------------------------------------------------------------------
    // Scheduled events
    // -------------------------------------------------------------------------

    typedef struct {
        longint     send;
        logic [7:0] code;
    } plan_t;

    plan_t plan [$];

    function automatic void plan_event(longint send, logic [7:0] code);
        plan_t entry;
        entry.send = send;
        entry.code = code;
        plan.push_back(entry);
    endfunction

    // Events go out in cycle order, one a cycle, a clash moving one later
    task automatic run_plan();
        longint last;
        plan.sort() with (item.send);
        last = 0;
        foreach (plan[i]) begin
            if (plan[i].send <= last)
                plan[i].send = last + 1;
            last = plan[i].send;
            send_event(plan[i].code, 8'(i), plan[i].send);
        end
        plan.delete();
    endtask

    // -------------------------------------------------------------------------
    // Background traffic
    // -------------------------------------------------------------------------

    bit         traffic_on;
    logic [7:0] traffic_codes [$];
    int         traffic_gap_min;
    int         traffic_gap_max;

    task automatic traffic_loop();
        forever begin
            if (traffic_on && link_queue.size() == 0) begin
                send_event(traffic_codes[$urandom_range(traffic_codes.size() - 1)],
                           8'($urandom()));
                wait_cycles($urandom_range(traffic_gap_max, traffic_gap_min));
            end else begin
                @(negedge ev_clk);
            end
        end
    endtask

    task automatic traffic_pause();
        traffic_on = 1'b0;
        link_drain();
    endtask

    // Codes 1 to 3 each own their channels with fixed delays, so every
    // action appends and no two actions can meet on one time.
    task automatic write_steady_tables();
        write_action(8'h31, 0, make_action(1'b0, 1, 2, 64));
        write_action(8'h31, 1, make_action(1'b1, 2, 1, 64));
        write_map(1, 1, 8'h31);
        write_action(8'h32, 0, make_action(1'b0, 3, 3, 80));
        write_action(8'h32, 1, make_action(1'b1, 4, 1, 96));
        write_map(2, 1, 8'h32);
        write_action(8'h33, 0, make_action(1'b0, 5, 2, 72));
        write_action(8'h33, 1, make_action(1'b0, 6, 0, 99));
        write_action(8'h34, 0, make_action(1'b0, 6, 4, 88));
        write_action(8'h34, 1, make_action(1'b1, 7, 1, 90));
        write_map(3, 2, 8'h33);
        traffic_codes = '{8'd1, 8'd2, 8'd3};
    endtask

    task automatic start_traffic(int gap_min, int gap_max);
        traffic_gap_min = gap_min;
        traffic_gap_max = gap_max;
        traffic_on      = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Common start
    // -------------------------------------------------------------------------

    task automatic bring_up();
        startup();
        write_common_tables();
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
        set_run(1'b1);
        wait_cycles(16);
        reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.LINK_RUNNING");
        calibrate(0);
    endtask

    task automatic finish_run();
        traffic_pause();
        wait_quiet();
        check_flags("end of run");
        check_idle_registers("end of run");
    endtask

    // -------------------------------------------------------------------------
    // Ordinary traffic
    // -------------------------------------------------------------------------

    task automatic case_traffic();
        logic [31:0] seconds_value;
        logic [31:0] data;
        logic [31:0] tick_value;
        longint      seconds_sent;
        longint      read_start;
        longint      read_end;
        longint      time_first;
        longint      time_first_start;
        longint      time_first_end;

        bring_up();

        // Register map
        reg_expect(16'h0009, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0009");
        reg_write(16'h0009, 32'hFFFF_FFFF);
        reg_expect(16'h0009, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0009 after a write");
        reg_write(ADDR_IRQ_ENABLE, 32'hA5C3_0002);
        reg_expect(ADDR_IRQ_ENABLE, 32'hA5C3_0002, 32'hFFFF_FF03, "IRQ_ENABLE");
        reg_write(ADDR_IRQ_ENABLE, 32'h0);

        // Random action lists on codes 1 to 11, code 12 without actions
        for (int code = 1; code <= 11; code++) begin
            int start;
            int count;
            int stop;
            start = (code == 11) ? 255 : 16 * code;
            count = $urandom_range(3, 1);
            stop  = $urandom_range(2 * count + 1, 1);
            for (int w = 0; w < count; w++)
                for (int half = 0; half < 2; half++) begin
                    int n;
                    n = 2 * w + half + 1;
                    write_action((start + w) % 256, half,
                                 make_action(n == stop, $urandom_range(7, 1),
                                             ($urandom_range(6) == 0) ? 0 : $urandom_range(12, 1),
                                             $urandom_range(400, 64)));
                end
            write_map(code, count, start);
        end
        write_map(12, 0, 0);

        for (int n = 0; n < 260; n++) begin
            case ($urandom_range(9))
                0: send_word({2'b10, 8'($urandom_range(12, 1)), 8'($urandom())});
                1: send_word({2'b00, 8'h00, 8'($urandom())});
                2: send_word({2'b01, 8'($urandom_range(12, 1)), 8'($urandom())});
                default: send_event(8'($urandom_range(12, 1)), 8'($urandom()));
            endcase
            link_drain();
            wait_cycles($urandom_range(16, 4));
        end
        send_event(8'd12, 8'h5A);
        link_drain();
        reg_expect(ADDR_DATA_BYTE, {24'h0, last_data_byte}, 32'hFFFF_FFFF, "DATA_BYTE");

        // Seconds and tick
        seconds_value = $urandom();
        for (int b = 31; b >= 0; b--)
            send_event(seconds_value[b] ? CODE_SHIFT_1 : CODE_SHIFT_0);
        send_event(CODE_SECONDS);
        link_drain();
        seconds_sent = cycle - 2;
        wait_cycles(40);
        read_start = cycle;
        reg_expect(ADDR_SECONDS, seconds_value, 32'hFFFF_FFFF, "SECONDS");
        read_end = cycle;
        reg_read(ADDR_TICK, tick_value);
        if (tick_value < read_start - seconds_sent - 40 || tick_value > read_end - seconds_sent)
            fail($sformatf("TICK %0d outside %0d..%0d", tick_value,
                           read_start - seconds_sent - 40, read_end - seconds_sent));
        wait_cycles(30);
        reg_expect(ADDR_TICK, tick_value, 32'hFFFF_FFFF, "TICK held until the next SECONDS read");

        // Sequencer time runs with ev_clk
        time_first_start = cycle;
        reg_read(ADDR_SEQ_TIME, data);
        time_first_end = cycle;
        time_first     = data[23:0];
        wait_cycles(100);
        read_start = cycle;
        reg_read(ADDR_SEQ_TIME, data);
        read_end = cycle;
        if (data[23:0] - time_first < read_start - time_first_end
            || data[23:0] - time_first > read_end - time_first_start)
            fail($sformatf("SEQ_TIME advanced by %0d", data[23:0] - time_first));

        wait_quiet();
        check_flags("after random traffic");

        // Interrupt on a late action and on a conflict
        write_single(13, 13 * 16, 3, 2, 0);
        write_action(14 * 16, 0, make_action(1'b0, 4, 2, 100));
        write_action(14 * 16, 1, make_action(1'b1, 4, 5, 100));
        write_map(14, 1, 14 * 16);
        reg_write(ADDR_IRQ_ENABLE, 32'(1) << (FLAG_LATE + 3));
        send_event(8'd14);
        wait_quiet();
        if (reg_irq !== 1'b0)
            fail("reg_irq high on a flag that is not enabled");
        send_event(8'd13);
        link_drain();
        wait_cycles(40);
        if (reg_irq !== 1'b1)
            fail("reg_irq low on an enabled LATE flag");
        check_flags("interrupt");
        wait_cycles(40);
        if (reg_irq !== 1'b0)
            fail("reg_irq high after FLAGS was cleared");
        reg_write(ADDR_IRQ_ENABLE, 32'h0);

        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Out-of-order inserts, refills and shifts
    // -------------------------------------------------------------------------

    // Per channel k: code 0x40 + k fills with a delay of 300, and codes
    // 0x48 + 8d + k insert with the delays below.
    int insert_delay [4] = '{40, 56, 72, 88};

    task automatic write_insert_tables();
        for (int k = 0; k < 8; k++) begin
            write_single(8'h40 + k, 8'h40 + k, k, 2, 300);
            for (int d = 0; d < 4; d++)
                write_single(8'h48 + 8 * d + k, 8'h48 + 8 * d + k, k, 3, insert_delay[d]);
        end
    endtask

    // Codes 0x80 + 8b + k add 2^(6 + b) + BIT_LEAD to the arrival
    localparam int BIT_LEAD = 16;

    task automatic write_bit_tables();
        for (int b = 0; b < 4; b++)
            for (int k = 0; k < 8; k++)
                write_single(8'h80 + 8 * b + k, 8'h80 + 8 * b + k, k, 1, (1 << (6 + b)) + BIT_LEAD);
    endtask

    // Entries at base + fill[i], then one action at base + target
    function automatic void plan_trial(int channel, longint base, int fill[$], int target,
                                       int delay_index);
        foreach (fill[i])
            plan_event(base + fill[i] - 300, 8'h40 + channel);
        plan_event(base + target - insert_delay[delay_index], 8'h48 + 8 * delay_index + channel);
    endfunction

    // Trials follow one another on the eight channels in turn, and the
    // ones with long fills are spaced wider to keep the event rate well
    // below one a cycle.
    task automatic case_order();
        longint base;
        longint start;
        int     trial;
        int     fill [$];

        bring_up();
        write_insert_tables();
        base  = cycle + 400;
        start = base;
        trial = 0;

        // Pop in each cycle around a fire, behind a full window
        for (int x = 0; x < 24; x++) begin
            plan_trial(trial % 8, start, '{0, 4, 8, 12}, 32 + x, 1);
            trial++;
            start += 121;
        end

        // Same-address write and refill, SRAM part empty or one entry
        for (int x = 0; x < 12; x++) begin
            plan_trial(trial % 8, start, '{0, 4}, 40 + x, 1);
            trial++;
            start += 121;
            plan_trial(trial % 8, start, '{0, 4, 8}, 40 + x, 1);
            trial++;
            start += 121;
        end

        // Window, search and prepend cases with a refill in flight
        for (int d = 0; d < 3; d++)
            foreach (insert_delay[t])
                if (t < 3) begin
                    plan_trial(trial % 8, start, '{0, 30, 40, 50}, 25 + 10 * t, d);
                    trial++;
                    start += 121;
                end

        // Insert position at base while the head fires
        fill = '{0, 30};
        for (int i = 0; i < 21; i++)
            fill.push_back(60 + 4 * i);
        for (int d = 0; d < 4; d++) begin
            plan_trial(trial % 8, start, fill, 45, d);
            trial++;
            start += 121;
        end

        // Same, with a shift too long to finish before the action is due,
        // so only the window slot lets it fire on time
        fill = '{0, 30};
        for (int i = 0; i < 100; i++)
            fill.push_back(60 + 4 * i);
        for (int d = 0; d < 4; d++) begin
            plan_trial(trial % 8, start, fill, 40, d);
            trial++;
            start += 480;
        end

        // Refill handing the window slot to the action while the shift runs
        fill = '{0, 25, 40};
        for (int i = 0; i < 61; i++)
            fill.push_back(200 + 4 * i);
        for (int d = 0; d < 4; d++) begin
            plan_trial(trial % 8, start, fill, 60, d);
            trial++;
            start += 300;
        end

        // Refilled word and popped action 2^j apart, so that their times
        // differ in bit j alone. The head fires at start, its refill lands
        // about three cycles later, and the action is popped around then.
        write_bit_tables();
        measure_time_base();
        start += 400;
        for (int b = 0; b < 4; b++) begin
            longint period;
            longint refill;
            period = 2 << (6 + b);
            for (int n = 0; n < 40; n++) begin
                int k;
                int offset;
                k      = n % 8;
                offset = n / 8 - 2;
                refill = start + 11 + offset;
                while ((refill + latency - time_base) % period != period / 4) begin
                    start++;
                    refill++;
                end
                plan_event(start - 300, 8'h40 + k);
                plan_event(start + 4 - 300, 8'h40 + k);
                plan_event(refill - 300, 8'h40 + k);
                plan_event(refill - BIT_LEAD, 8'h80 + 8 * b + k);
                start += 40;
            end
        end

        run_plan();
        wait_quiet();
        check_flags("inserts and refills");
        search_trials();
        early_trials();
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Search over a long SRAM part
    // -------------------------------------------------------------------------

    // Each code below has four action-list words, whose actions 0 and 1 go
    // to channels 2w and 2w + 1, so one event serves all eight channels.
    // Code 0xD0 appends one entry to each, codes 0xD8 and 0xDC insert one
    // action in each at a position of its own.
    localparam int SEARCH_FILL    = 50;
    localparam int SEARCH_SPACING = 6;
    localparam int SEARCH_DELAY   = 600;
    localparam int SEARCH_LEAD    = 30;
    localparam int SEARCH_GAP     = 100;

    int search_first  [8] = '{4, 10, 16, 22, 27, 34, 39, 44};
    int search_second [8] = '{28, 36, 12, 6, 19, 42, 23, 16};

    task automatic write_channel_code(logic [7:0] code, int delays[8], int width);
        for (int w = 0; w < 4; w++)
            for (int half = 0; half < 2; half++)
                write_action(code + w, half, make_action(w == 3 && half == 1, 2 * w + half,
                                                         width, delays[2 * w + half]));
        write_map(code, 4, code);
    endtask

    // Fill entry i lies at s + 6i + 600 from the send cycle s of the first
    // fill event. An insert lands 3 ticks after fill entry j, so that
    // entries 2 to j of the SRAM part lie before it and the rest after.
    function automatic int search_delay(int entry, int lead);
        return SEARCH_SPACING * entry + SEARCH_DELAY + 3 - SEARCH_SPACING * SEARCH_FILL - lead;
    endfunction

    // Insert positions spread over an SRAM part of 48 and then 49 entries,
    // most of which the search finds only when both of its bounds narrow
    // at every step. Nothing fires while the inserts run.
    task automatic search_trials();
        int     delays [8];
        longint start;

        foreach (delays[k])
            delays[k] = SEARCH_DELAY;
        write_channel_code(8'hD0, delays, 1);
        foreach (delays[k])
            delays[k] = search_delay(search_first[k], SEARCH_LEAD);
        write_channel_code(8'hD8, delays, 2);
        foreach (delays[k])
            delays[k] = search_delay(search_second[k], SEARCH_LEAD + SEARCH_GAP);
        write_channel_code(8'hDC, delays, 3);

        start = cycle + 40;
        for (int i = 0; i < SEARCH_FILL; i++)
            plan_event(start + SEARCH_SPACING * i, 8'hD0);
        plan_event(start + SEARCH_SPACING * SEARCH_FILL + SEARCH_LEAD, 8'hD8);
        plan_event(start + SEARCH_SPACING * SEARCH_FILL + SEARCH_LEAD + SEARCH_GAP, 8'hDC);
        run_plan();
        wait_quiet();
        check_flags("search over a long SRAM part");
    endtask

    // -------------------------------------------------------------------------
    // Conflicts that free the channel early
    // -------------------------------------------------------------------------

    // A conflict found early lets the next action in, and that action is
    // given a time that is on time only then. Its pulse and a clear LATE
    // are checked here, because the model keeps such actions optional.
    // Send cycles follow from the shortest on-time delay of 9 cycles. The
    // action of word w is examined w cycles later than that of word 0, so
    // every delay adds w and all channels see the same times.
    localparam int EARLY_FILL    = 50;
    localparam int EARLY_SPACING = 6;
    localparam int EARLY_DELAY   = 600;

    task automatic write_early_code(logic [7:0] code, int delay, int width);
        int delays [8];
        foreach (delays[k])
            delays[k] = delay + k / 2;
        write_channel_code(code, delays, width);
    endtask

    // The pulse may join one that ends just before it, so its whole width
    // is checked rather than its rising edge
    task automatic expect_pulse(int width, longint low, string what);
        foreach (model.fires[i])
            if (model.fires[i].width == width && model.fires[i].start >= low) begin
                int     k;
                longint first;
                k     = model.fires[i].channel;
                first = model.fires[i].start;
                for (longint c = first; c < first + width; c++)
                    if (!observed[c][k]) begin
                        fail($sformatf("%s: channel %0d has no pulse from cycle %0d", what, k, first));
                        break;
                    end
            end
    endtask

    task automatic expect_no_late(string what);
        logic [31:0] data;
        reg_read(ADDR_FLAGS, data);
        if (data[FLAG_LATE +: 8] != 8'h00)
            fail($sformatf("%s: LATE 0x%02h after an action that the conflict let in on time",
                           what, data[FLAG_LATE +: 8]));
    endtask

    task automatic early_trials();
        longint start;
        longint low;

        write_early_code(8'hE0, EARLY_DELAY, 1);

        // X equals SRAM entry 6 and is examined one cycle before entry 0
        // fires. The refill moves the lower bound past base, and the search
        // probes X at its third read. The action behind X lies 13 ticks
        // after entry 0 and is on time only if X leaves by then.
        write_early_code(8'hE8, 57, 2);
        write_early_code(8'hEC, 21, 3);
        start = cycle + 40;
        low   = start + EARLY_DELAY;
        for (int i = 0; i < EARLY_FILL; i++)
            plan_event(start + EARLY_SPACING * i, 8'hE0);
        plan_event(start + EARLY_DELAY - 9, 8'hE8);
        plan_event(start + EARLY_DELAY - 8, 8'hEC);
        run_plan();
        wait_quiet();
        expect_pulse(3, low, "probe finds X after a refill");
        expect_no_late("probe finds X after a refill");
        check_flags("probe finds X after a refill");

        // X1 lands after SRAM entry 0 and takes the window slot during its
        // shift, which then runs on to base. X2 equals the tail and waits for
        // that shift, and is dropped on the tail compare when it is examined.
        // The action behind it lies 45 ticks after entry 0 and is on time
        // only if X2 leaves at once.
        write_early_code(8'hA0, 54, 2);
        write_early_code(8'hA4, 332, 2);
        write_early_code(8'hA8, 82, 3);
        start = cycle + 40;
        low   = start + EARLY_DELAY;
        for (int i = 0; i < EARLY_FILL; i++)
            plan_event(start + EARLY_SPACING * i, 8'hE0);
        plan_event(start + EARLY_DELAY - 39, 8'hA0);
        plan_event(start + EARLY_DELAY - 38, 8'hA4);
        plan_event(start + EARLY_DELAY - 37, 8'hA8);
        run_plan();
        wait_quiet();
        expect_pulse(3, low, "tail conflict after an abandoned shift");
        expect_no_late("tail conflict after an abandoned shift");
        check_flags("tail conflict after an abandoned shift");
    endtask

    // -------------------------------------------------------------------------
    // Conflict, late and overflow
    // -------------------------------------------------------------------------

    // Appends far apart on the link, for the pin-to-queue measurement
    localparam int APPEND_HOLD    = 2000;
    localparam int APPEND_SPACING = 50;
    localparam int APPEND_EVENTS  = 32;

    task automatic case_limits();
        longint base;

        bring_up();

        // Conflicts with the other action, the window, the SRAM and the tail
        write_action(8'h30, 0, make_action(1'b0, 1, 2, 100));
        write_action(8'h30, 1, make_action(1'b1, 1, 4, 100));
        write_map(8'h30, 1, 8'h30);
        write_single(8'h31, 8'h31, 2, 2, 300);
        write_single(8'h32, 8'h32, 2, 5, 200);

        // Late on insertion
        write_single(8'h33, 8'h33, 3, 2, 0);
        write_single(8'h34, 8'h34, 3, 2, 1);

        // Consecutive ticks, narrow and merged
        write_single(8'h35, 8'h35, 4, 1, 200);
        write_single(8'h36, 8'h36, 5, 8, 200);

        // Fill far ahead, a long shift, and an action due during it
        write_action(8'h37, 0, make_action(1'b0, 6, 1, 1200));
        write_action(8'h37, 1, make_action(1'b1, 6, 1, 1204));
        write_map(8'h37, 1, 8'h37);
        write_single(8'h38, 8'h38, 6, 2, 396);
        write_single(8'h39, 8'h39, 6, 2, 60);

        base = cycle + 40;
        plan_event(base + 1, 8'h30);
        for (int i = 0; i < 4; i++)
            plan_event(base + 11 + 10 * i, 8'h31);
        plan_event(base + 111, 8'h32);
        plan_event(base + 131, 8'h32);
        plan_event(base + 141, 8'h32);
        plan_event(base + 151, 8'h33);
        plan_event(base + 153, 8'h34);
        plan_event(base + 161, 8'h35);
        plan_event(base + 162, 8'h35);
        plan_event(base + 163, 8'h35);
        plan_event(base + 181, 8'h35);
        plan_event(base + 185, 8'h35);
        plan_event(base + 191, 8'h36);
        plan_event(base + 192, 8'h36);
        plan_event(base + 193, 8'h36);
        plan_event(base + 233, 8'h36);
        run_plan();
        wait_quiet();
        check_flags("conflict and late");

        base = cycle + 40;
        for (int i = 0; i < 100; i++)
            plan_event(base + 8 * i, 8'h37);
        plan_event(base + 810, 8'h38);
        plan_event(base + 811, 8'h39);
        run_plan();
        wait_quiet();
        check_flags("long shift");

        // Shortest on-time delay, and one cycle less
        write_single(8'h3E, 8'h3E, 0, 2, MIN_DELAY);
        write_single(8'h3F, 8'h3F, 7, 2, MIN_DELAY - 1);
        base = cycle + 40;
        plan_event(base, 8'h3E);
        plan_event(base + 40, 8'h3F);
        run_plan();
        wait_quiet();
        check_flags("shortest delay");

        // Uncontended appends, one event at a time, to a channel whose
        // window is held by two later entries
        for (int k = 0; k < 8; k++) begin
            write_action(8'hB0 + k, 0, make_action(1'b0, k, 1, APPEND_HOLD));
            write_action(8'hB0 + k, 1, make_action(1'b1, k, 1, APPEND_HOLD + 4));
            write_map(8'hB0 + k, 1, 8'hB0 + k);
            write_single(8'hB8 + k, 8'hB8 + k, k, 2, APPEND_HOLD + 100);
        end
        base = cycle + 40;
        for (int k = 0; k < 8; k++)
            plan_event(base + APPEND_SPACING * k, 8'hB0 + k);
        for (int j = 0; j < APPEND_EVENTS; j++)
            plan_event(base + APPEND_SPACING * (8 + j), 8'hB8 + j % 8);
        run_plan();
        wait_quiet();
        check_flags("uncontended appends");
        finish_run();
    endtask

    // Fill one queue, then add at the tail, in the middle and at the window.
    // Two channels in turn, one on each row of the floorplan.
    task automatic case_overflow();
        int channels [2] = '{7, 3};
        logic [31:0] data;

        bring_up();
        foreach (channels[c]) begin
            int     k;
            longint base;
            longint dropped [$];
            k = channels[c];
            write_action(8'h3A, 0, make_action(1'b0, k, 1, 1500));
            write_action(8'h3A, 1, make_action(1'b1, k, 1, 1504));
            write_map(8'h3A, 1, 8'h3A);
            write_single(8'h3B, 8'h3B, k, 2, 952);
            write_single(8'h3C, 8'h3C, k, 2, 440);
            write_single(8'h3D, 8'h3D, k, 3, 440);
            write_single(8'h39, 8'h39, k, 2, 800);

            base = cycle + 40;
            for (int i = 0; i < 129; i++)
                plan_event(base + 4 + 8 * i, 8'h3A);
            plan_event(base + 1044, 8'h3A);
            plan_event(base + 1050, 8'h3B);
            plan_event(base + 1060, 8'h3C);
            plan_event(base + 1062, 8'h3D);
            run_plan();
            link_drain();
            wait_until(base + 1300);
            reg_read(ADDR_CH_STATUS + 16'(k), data);
            if (data[8:0] != 9'd258)
                fail($sformatf("CH_STATUS %0d reads %0d entries on a full queue", k, data[8:0]));
            reg_expect(ADDR_STATUS, 32'h0000_0001 | (32'h100 << k), 32'h0000_FF01,
                       "STATUS with a full queue");

            // Actions at the times of the dropped entries, all later than the
            // tail now, so each is dropped again with OVERFLOW and no CONFLICT
            foreach (model.fires[i])
                if (model.fires[i].channel == k && model.fires[i].removed)
                    dropped.push_back(model.fires[i].start);
            dropped.sort();
            foreach (dropped[i])
                send_event(8'h39, 8'h00, dropped[i] - latency - 800);
            wait_quiet();
            check_flags("overflow");
        end
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Credits and stalls
    // -------------------------------------------------------------------------

    task automatic case_stall();
        longint base;

        bring_up();

        // Sparse and late single actions, then a burst through the credits
        write_single(8'h50, 8'h50, 7, 1, 64);
        write_single(8'h51, 8'h51, 7, 1, 0);
        for (int w = 0; w < 18; w++) begin
            write_action(8'h60 + w, 0, make_action(1'b0, 7, 1, 200 + 8 * w));
            write_action(8'h60 + w, 1, make_action(w == 17, 7, 2, 204 + 8 * w));
        end
        write_map(8'h52, 18, 8'h60);
        write_single(8'h56, 8'h56, 6, 1, 300);

        base = cycle + 20;
        for (int i = 0; i < 12; i++)
            plan_event(base + 60 * i, 8'h50);
        for (int i = 0; i < 12; i++)
            plan_event(base + 30 + 60 * i, 8'h51);
        plan_event(base + 800, 8'h52);
        for (int i = 0; i < 20; i++)
            plan_event(base + 801 + 4 * i, 8'h56);
        plan_event(base + 1000, 8'h52);
        run_plan();
        wait_quiet();
        check_flags("credits");

        // A channel held by long inserts stalls the lookup, and the event
        // FIFO then drops whole events.
        write_action(8'h53, 0, make_action(1'b0, 3, 1, 1800));
        write_action(8'h53, 1, make_action(1'b1, 3, 1, 1804));
        write_map(8'h53, 1, 8'h53);
        write_single(8'h54, 8'h54, 3, 2, 1400);
        write_action(8'h55, 0, make_action(1'b0, 2, 1, 1200));
        write_action(8'h55, 1, make_action(1'b1, 5, 1, 1300));
        write_map(8'h55, 1, 8'h55);

        base = cycle + 20;
        for (int i = 0; i < 30; i++)
            plan_event(base + 8 * i, 8'h53);
        for (int j = 0; j < 14; j++)
            plan_event(base + 260 + 4 * j, 8'h54);
        run_plan();
        wait_until(base + 318);
        link_mode = LINK_OPTIONAL;
        for (int i = 0; i < 50; i++)
            plan_event(base + 320 + 2 * i, 8'h55);
        run_plan();
        link_drain();
        link_mode = LINK_MUST;
        model.set_flags(32'(1) << FLAG_EVENT_OVERFLOW);
        expect_dropped = 1'b1;
        wait_quiet();
        check_flags("event FIFO overflow");
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Host access
    // -------------------------------------------------------------------------

    task automatic case_host();
        logic [31:0] first;
        logic [31:0] second;
        logic [15:0] map_value [16];
        logic [31:0] action_value [16][2];

        bring_up();
        write_steady_tables();
        fork
            traffic_loop();
        join_none
        start_traffic(3, 9);

        // Table words that no event uses, written and read during traffic
        for (int i = 0; i < 16; i++) begin
            map_value[i] = 16'($urandom());
            reg_write(ADDR_MAP + 16'(8'h80 + i), {16'hFFFF, map_value[i]});
            for (int half = 0; half < 2; half++) begin
                action_value[i][half] = $urandom();
                reg_write(ADDR_ACTION + 16'(2 * (8'h80 + i) + half), action_value[i][half]);
            end
        end
        for (int i = 0; i < 16; i++) begin
            reg_expect(ADDR_MAP + 16'(8'h80 + i), {16'h0, map_value[i]}, 32'hFFFF_FFFF, "MAP");
            for (int half = 0; half < 2; half++)
                reg_expect(ADDR_ACTION + 16'(2 * (8'h80 + i) + half), action_value[i][half],
                           32'hFFFF_FFFF, "ACTION");
        end

        // Half-word writes leave the other action alone
        first  = $urandom();
        second = $urandom();
        reg_write(ADDR_ACTION + 16'(2 * 8'h90 + 1), second);
        reg_write(ADDR_ACTION + 16'(2 * 8'h90), first);
        reg_expect(ADDR_ACTION + 16'(2 * 8'h90 + 1), second, 32'hFFFF_FFFF,
                   "action 1 after action 0");
        first = ~first;
        reg_write(ADDR_ACTION + 16'(2 * 8'h90), first);
        reg_expect(ADDR_ACTION + 16'(2 * 8'h90 + 1), second, 32'hFFFF_FFFF, "action 1 kept");
        reg_expect(ADDR_ACTION + 16'(2 * 8'h90), first, 32'hFFFF_FFFF, "action 0 written");
        second = ~second;
        reg_write(ADDR_ACTION + 16'(2 * 8'h90 + 1), second);
        reg_expect(ADDR_ACTION + 16'(2 * 8'h90), first, 32'hFFFF_FFFF, "action 0 kept");
        reg_expect(ADDR_ACTION + 16'(2 * 8'h90 + 1), second, 32'hFFFF_FFFF, "action 1 written");

        // A word in use changes between events: traffic on code 2 stops
        // while the write is in flight.
        for (int round = 0; round < 4; round++) begin
            traffic_codes = '{8'd1, 8'd3};
            wait_cycles(60);
            write_action(8'h32, round % 2,
                         make_action(round % 2, 3 + round % 2, round + 1, 80 + 16 * (round % 2)));
            traffic_codes = '{8'd1, 8'd2, 8'd3};
            wait_cycles(200);
        end

        // Read-only and unmapped registers ignore writes
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        reg_write(16'h0018, 32'hFFFF_FFFF);
        reg_expect(16'h0018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0018");
        reg_expect(16'h0400, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0400");
        reg_expect(16'hFFFF, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFFF");
        reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FF03, 32'hFFFF_FF03, "IRQ_ENABLE all");
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");

        finish_run();
        scan_mode_access();
    endtask

    // -------------------------------------------------------------------------
    // Register port in scan mode
    // -------------------------------------------------------------------------

    // With scan_mode set every register runs on the rising edge of scan_clk,
    // so the acknowledge may only change with that edge.
    always @(reg_ack)
        if (scan_mode === 1'b1 && scan_clk !== 1'b1)
            fail("reg_ack changed away from a rising scan_clk edge in scan mode");

    task automatic scan_access(input logic [15:0] address, output logic [31:0] data);
        int count;
        data = '0;
        @(negedge scan_clk);
        reg_wr   = 1'b0;
        reg_addr = address;
        reg_req  = 1'b1;
        count    = 0;
        while (reg_ack !== 1'b1 && count < ACK_TIMEOUT) begin
            @(negedge scan_clk);
            count++;
        end
        if (reg_ack !== 1'b1)
            fail($sformatf("no acknowledge in scan mode for a read of 0x%04h", address));
        data    = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0 && count < 2 * ACK_TIMEOUT) begin
            @(negedge scan_clk);
            count++;
        end
    endtask

    // Capture mode with the functional clocks still running: scan_clk takes
    // over every domain and the reset pins have no effect.
    task automatic scan_mode_access();
        logic [31:0] data;
        logic [31:0] first;

        scan_clock_on = 1'b1;
        repeat (4) @(negedge scan_clk);
        scan_mode = 1'b1;
        repeat (4) @(negedge scan_clk);
        rx_rst_n  = 1'b0;
        ev_rst_n  = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) @(negedge scan_clk);

        scan_access(ADDR_ID, data);
        if (data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h in scan mode", data));
        scan_access(ADDR_CONTROL, data);
        if (data !== 32'h1)
            fail($sformatf("CONTROL reads 0x%08h in scan mode with the resets low", data));

        // SEQ_TIME counts scan_clk edges
        scan_access(ADDR_SEQ_TIME, first);
        repeat (50) @(negedge scan_clk);
        scan_access(ADDR_SEQ_TIME, data);
        if (data[23:0] - first[23:0] < 50 || data[23:0] - first[23:0] > 80)
            fail($sformatf("SEQ_TIME advanced by %0d over about 60 scan_clk cycles",
                           data[23:0] - first[23:0]));

        rx_rst_n  = 1'b1;
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(negedge scan_clk);
        scan_mode = 1'b0;
        scan_clock_on = 1'b0;
        wait_cycles(20);
    endtask

    // -------------------------------------------------------------------------
    // Table words around a reset
    // -------------------------------------------------------------------------

    // The target may hold its old or new value. Word 0 and the words one
    // address bit away must keep theirs.
    task automatic check_table_word(int word, int half, logic [31:0] old_value,
                                    logic [31:0] new_value, string where);
        logic [31:0] data;
        reg_read(ADDR_ACTION + 16'(2 * word + half), data);
        if (data !== old_value && data !== new_value)
            fail($sformatf("%s: action %0d.%0d reads 0x%08h, neither 0x%08h nor 0x%08h", where,
                           word, half, data, old_value, new_value));
        else
            model.write_action(word, half, data);
    endtask

    task automatic check_neighbours(int word, int half, string where);
        int neighbour [$];
        neighbour = '{0, word ^ 1, word ^ 2, word ^ 128};
        foreach (neighbour[n])
            if (neighbour[n] != word)
                reg_expect(ADDR_ACTION + 16'(2 * neighbour[n] + half),
                           model.action_table[neighbour[n]][half], 32'hFFFF_FFFF,
                           {where, " neighbour word"});
        reg_expect(ADDR_ACTION + 16'(2 * word + (1 - half)), model.action_table[word][1 - half],
                   32'hFFFF_FFFF, {where, " other half"});
    endtask

    task automatic check_map_word(int code, logic [15:0] old_value, logic [15:0] new_value,
                                  string where);
        logic [31:0] data;
        reg_read(ADDR_MAP + 16'(code), data);
        if (data[15:0] !== old_value && data[15:0] !== new_value)
            fail($sformatf("%s: map 0x%02h reads 0x%04h, neither 0x%04h nor 0x%04h", where, code,
                           data[15:0], old_value, new_value));
        else
            model.write_map(code, data[15:0]);
    endtask

    task automatic check_map_neighbours(int code, string where);
        int neighbour [$];
        neighbour = '{8'h00, code ^ 1, code ^ 2, code ^ 128};
        foreach (neighbour[n])
            reg_expect(ADDR_MAP + 16'(neighbour[n]), {16'h0, model.map_table[neighbour[n]]},
                       32'hFFFF_FFFF, {where, " neighbour code"});
    endtask

    // Words and codes that no event uses, around the reset targets
    task automatic write_fill_words();
        int words [$];
        words = '{0, 4, 5, 7, 132, 133, 135};
        foreach (words[i])
            for (int half = 0; half < 2; half++)
                write_action(words[i], half, $urandom());
        words = '{8'h00, 8'h05, 8'h84, 8'h85, 8'h87};
        foreach (words[i])
            write_map(words[i], $urandom_range(255), $urandom_range(255));
    endtask

    // An access in flight when a reset asserts: a read of ID, a write of
    // one action or a write of one map word
    task automatic table_access(int kind, int step, logic [31:0] value,
                                output logic [31:0] data, output bit done);
        int word;
        int half;
        word = (step % 2) ? 133 : 5;
        half = (step / 2) % 2;
        case (kind)
            1:       reg_access(1'b1, ADDR_ACTION + 16'(2 * word + half), value, data, done);
            2:       reg_access(1'b1, ADDR_MAP + 16'h85, value, data, done);
            default: reg_access(1'b0, ADDR_ID, 32'h0, data, done);
        endcase
    endtask

    task automatic table_check(int kind, int step, logic [31:0] old_value,
                               logic [31:0] new_value, string where);
        int word;
        int half;
        word = (step % 2) ? 133 : 5;
        half = (step / 2) % 2;
        case (kind)
            1: begin
                check_table_word(word, half, old_value, new_value, where);
                check_neighbours(word, half, where);
            end
            2: begin
                check_map_word(8'h85, old_value[15:0], new_value[15:0], where);
                check_map_neighbours(8'h85, where);
            end
            default: ;
        endcase
    endtask

    function automatic logic [31:0] table_value(int kind, int step);
        int word;
        int half;
        word = (step % 2) ? 133 : 5;
        half = (step / 2) % 2;
        case (kind)
            1:       return model.action_table[word][half];
            2:       return {16'h0, model.map_table[8'h85]};
            default: return 32'h0;
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Link reset
    // -------------------------------------------------------------------------

    task automatic case_reset_rx();
        bring_up();
        write_steady_tables();
        fork
            traffic_loop();
        join_none
        start_traffic(4, 10);
        wait_cycles(300);

        // In each rx_clk cycle of a word's way through the elastic buffer
        // Background traffic pauses so that no event lands next to the
        // marked one, which would leave no cycle that tells them apart.
        for (int offset = 0; offset < 8; offset++) begin
            link_mode = LINK_OPTIONAL;
            wait_cycles(12);
            traffic_pause();
            wait_cycles(4);
            send_event(8'd1);
            while (link_queue.size() > 0)
                @(negedge rx_clk);
            repeat (offset) @(posedge rx_clk);
            #(period * (0.1 + 0.2 * (offset % 4)));
            link_mode = LINK_DROPPED;
            rx_rst_n  = 1'b0;
            #(RX_RESET_MIN);
            rx_rst_n  = 1'b1;
            link_mode = LINK_OPTIONAL;

            // First cycle after the reset
            reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rx_rst_n");
            wait_cycles(40);
            model.allow_flags(32'(1) << FLAG_LINK_ERROR);
            traffic_pause();
            restart(0);
            traffic_on = 1'b1;
            wait_cycles(150 + 13 * offset);
        end

        // A long link reset in mid-traffic, with pending actions firing on
        link_mode = LINK_OPTIONAL;
        wait_cycles(12);
        link_mode = LINK_DROPPED;
        rx_rst_n  = 1'b0;
        wait_cycles(200);
        reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.LINK_RUNNING in rx_rst_n");
        rx_rst_n  = 1'b1;
        link_mode = LINK_OPTIONAL;
        wait_cycles(40);
        model.allow_flags(32'(1) << FLAG_LINK_ERROR);
        traffic_pause();
        restart(0);
        reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.LINK_RUNNING after rx_rst_n");
        traffic_on = 1'b1;
        wait_cycles(300);
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Event clock reset
    // -------------------------------------------------------------------------

    task automatic case_reset_ev();
        logic [31:0] data;
        bit          done;
        logic [31:0] value;

        bring_up();
        write_steady_tables();
        write_fill_words();
        fork
            traffic_loop();
        join_none
        start_traffic(4, 10);
        wait_cycles(300);

        // In each cycle of a word's way through the elastic buffer
        for (int offset = 0; offset < 10; offset++) begin
            traffic_pause();
            wait_cycles(4);
            send_event(8'd2);
            while (link_queue.size() > 0)
                @(negedge rx_clk);
            repeat (offset) @(posedge ev_clk);
            #(period * (0.1 + 0.2 * (offset % 4)));
            pulse_ev_reset();

            // First cycle after the reset
            reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after ev_rst_n");
            model.allow_flags(32'(1) << FLAG_LINK_ERROR);
            traffic_pause();
            restart(0);
            traffic_on = 1'b1;
            wait_cycles(150 + 11 * offset);
        end

        // One action due soon and one at the longest delay, whose time
        // crosses 2^20. The resets below clear the far ones.
        traffic_pause();
        for (int k = 0; k < 8; k++) begin
            write_action(8'hA0 + k, 0, make_action(1'b0, k, 2, 100 + 8 * k));
            write_action(8'hA0 + k, 1, make_action(1'b1, k, 1, 20'hF_FFFF));
            write_map(8'hA0 + k, 1, 8'hA0 + k);
        end
        for (int k = 0; k < 8; k++)
            send_event(8'hA0 + k, 8'h00, cycle + 6 * k);
        link_drain();
        wait_cycles(200);

        // In each cycle of a register access and of a table write
        for (int step = 0; step < 72; step++) begin
            int kind;
            int offset;
            kind   = step % 3;
            offset = step / 3;
            value  = $urandom();
            fork
                begin
                    table_access(kind, step, value, data, done);
                    if (!done)
                        fail("access abandoned in ev_rst_n");
                    else if (kind == 0 && data !== ID_VALUE)
                        fail($sformatf("ID read across ev_rst_n returns 0x%08h", data));
                end
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge ev_clk);
                    #(period * 0.3);
                    pulse_ev_reset();
                end
            join

            // The host still holds the request, so the write lands
            table_check(kind, step, value, value, "ev_rst_n in a table write");
        end
        model.allow_flags(32'(1) << FLAG_LINK_ERROR);
        restart(0);
        traffic_on = 1'b1;
        wait_cycles(300);
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Register clock reset
    // -------------------------------------------------------------------------

    task automatic case_reset_reg();
        logic [31:0] data;
        bit          done;
        logic [31:0] value;

        bring_up();
        write_steady_tables();
        write_fill_words();
        fork
            traffic_loop();
        join_none
        start_traffic(4, 10);
        wait_cycles(200);

        // In mid-traffic, then an access in its first cycle after
        pulse_reg_reset();
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reg_rst_n");
        reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL kept over reg_rst_n");

        // In each reg_clk cycle of a read and of a table write
        for (int step = 0; step < 36; step++) begin
            logic [31:0] old_value;
            int          kind;
            int          offset;
            kind      = step % 3;
            offset    = step / 3;
            old_value = table_value(kind, step);
            value     = $urandom();
            fork
                table_access(kind, step, value, data, done);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge reg_clk);
                    #(REG_PERIOD * (0.1 + 0.3 * (step % 2)));
                    pulse_reg_reset();
                end
            join
            reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reg_rst_n in an access");
            table_check(kind, step, old_value, value, "reg_rst_n in a table write");
        end
        wait_cycles(200);
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // All resets together
    // -------------------------------------------------------------------------

    task automatic case_reset_all();
        bring_up();
        write_steady_tables();
        write_fill_words();
        fork
            traffic_loop();
        join_none
        start_traffic(4, 10);
        wait_cycles(300);

        for (int round = 0; round < 6; round++) begin
            link_mode = LINK_OPTIONAL;
            wait_cycles(12);
            #(period * 0.15 * round);
            run_enabled = 1'b0;
            link_mode   = LINK_DROPPED;
            model.ev_reset(cycle);
            ignore(cycle - 2, cycle + 2);
            rx_rst_n  = 1'b0;
            ev_rst_n  = 1'b0;
            reg_rst_n = 1'b0;
            fork
                begin
                    #(RX_RESET_MIN);
                    rx_rst_n = 1'b1;
                end
                begin
                    #(EV_RESET_MIN);
                    ev_rst_n = 1'b1;
                end
                begin
                    #(REG_RESET_MIN + REG_PERIOD * 0.3 * round);
                    reg_rst_n = 1'b1;
                end
            join

            // First cycle after the resets
            reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after all resets");
            model.allow_flags(32'(1) << FLAG_LINK_ERROR);
            traffic_pause();
            check_neighbours(5, round % 2, "all resets");
            restart(0);
            traffic_on = 1'b1;
            wait_cycles(250);
        end
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    localparam logic [7:0] CODE_PORT_LATE = 8'h0D;
    localparam int         PORT_ROUNDS    = 8;
    localparam int         PORT_TIMING    = 240;
    localparam int         PORT_IRQ       = 32;
    localparam int         PORT_OFFSETS   = 14;

    // A read compares the value under the mask
    task automatic port_transfer(bit write, logic [15:0] address, logic [31:0] value,
                                 logic [31:0] mask, bit chained, string what);
        logic [31:0] data;
        bit          done;
        reg_access(write, address, value, data, done, chained, $urandom_range(2));
        if (!done)
            fail($sformatf("%s: transfer of 0x%04h not completed", what, address));
        else if (!write && (data & mask) !== (value & mask))
            fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what,
                           address, data, value, mask));
    endtask

    // Every register class, back to back, each read between two transfers
    // of other values
    task automatic port_series(int round, logic [31:0] seconds_value);
        int          word;
        int          half;
        int          code;
        logic [31:0] action_value;
        logic [15:0] map_value;
        logic [31:0] enable_value;

        word         = 8'h60 + round;
        half         = round % 2;
        code         = 8'h60 + round;
        action_value = $urandom() | 32'h8000_0001;
        map_value    = 16'($urandom()) | 16'h0101;
        enable_value = $urandom() & 32'hFFFF_FF03;

        port_transfer(1'b1, ADDR_ACTION + 16'(2 * word + half), action_value, 32'h0, 1'b0,
                      "ACTION write");
        model.write_action(word, half, action_value);
        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
                      1'b1, "ACTION read after its write");
        port_transfer(1'b0, ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1, "ID after a read");
        port_transfer(1'b1, ADDR_MAP + 16'(code), {16'hFFFF, map_value}, 32'h0, 1'b1,
                      "MAP write after a read");
        model.write_map(code, map_value);
        port_transfer(1'b0, ADDR_MAP + 16'(code), {16'h0, map_value}, 32'hFFFF_FFFF, 1'b1,
                      "MAP read after its write");
        port_transfer(1'b0, ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, 1'b1, "CONTROL");
        port_transfer(1'b0, ADDR_STATUS, 32'h1, 32'h0000_FF01, 1'b1, "STATUS");
        port_transfer(1'b1, ADDR_IRQ_ENABLE, enable_value, 32'h0, 1'b1, "IRQ_ENABLE write");
        port_transfer(1'b0, ADDR_IRQ_ENABLE, enable_value, 32'hFFFF_FFFF, 1'b1,
                      "IRQ_ENABLE read after its write");
        port_transfer(1'b0, ADDR_FLAGS, model.flags_set, ~model.flags_maybe, 1'b1, "FLAGS");
        port_transfer(1'b1, ADDR_FLAGS, 32'h0, 32'h0, 1'b1, "FLAGS write of zeros");
        port_transfer(1'b0, ADDR_CH_STATUS + 16'(round % 8), 32'h0, 32'h1FF, 1'b1,
                      "CH_STATUS after a write");
        port_transfer(1'b0, ADDR_SECONDS, seconds_value, 32'hFFFF_FFFF, 1'b1, "SECONDS");
        port_transfer(1'b0, ADDR_TICK, 32'h0, 32'h0, 1'b1, "TICK");
        port_transfer(1'b0, ADDR_SEQ_TIME, 32'h0, 32'h0, 1'b1, "SEQ_TIME");
        port_transfer(1'b0, ADDR_DATA_BYTE, {24'h0, last_data_byte}, 32'hFFFF_FFFF, 1'b1,
                      "DATA_BYTE");
        port_transfer(1'b1, ADDR_ID, 32'h0, 32'h0, 1'b1, "write to ID");
        port_transfer(1'b0, 16'hFFFF, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0xFFFF");
        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
                      1'b1, "ACTION read after a read of 0");
        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
                      1'b1, "same ACTION read twice");
        port_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0, 32'h0, 1'b1, "IRQ_ENABLE cleared");
    endtask

    // Single transfers of each kind at changing reg_clk to ev_clk phases
    task automatic port_timing();
        for (int i = 0; i < 16; i++) begin
            write_map(8'h90 + i, $urandom_range(255), $urandom_range(255));
            for (int half = 0; half < 2; half++)
                write_action(8'h90 + i, half, $urandom());
        end
        for (int n = 0; n < PORT_TIMING; n++) begin
            int word;
            word = 8'h90 + n % 16;
            repeat ($urandom_range(3)) @(negedge reg_clk);
            case (n % 6)
                0: port_transfer(1'b0, ADDR_SEQ_TIME, 32'h0, 32'h0, 1'b0, "SEQ_TIME");
                1: port_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0, 32'h0, 1'b0, "IRQ_ENABLE write");
                2: port_transfer(1'b0, ADDR_MAP + 16'(word), {16'h0, model.map_table[word]},
                                 32'hFFFF_FFFF, 1'b0, "MAP read");
                3: write_map(word, $urandom_range(255), $urandom_range(255));
                4: port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + n % 2),
                                 model.action_table[word][n % 2], 32'hFFFF_FFFF, 1'b0,
                                 "ACTION read");
                default: write_action(word, n % 2, $urandom());
            endcase
        end
    endtask

    // A LATE flag raised by an event and by its enable, and each cleared
    task automatic port_interrupt();
        logic [31:0] late_bit;
        longint      word_edge;
        longint      request_edge;
        longint      acknowledge_edge;

        late_bit = 32'(1) << (FLAG_LATE + 3);
        write_single(CODE_PORT_LATE, 8'hD0, 3, 2, 0);

        for (int n = 0; n < PORT_IRQ; n++) begin
            // Flag event with the interrupt enabled
            reg_write(ADDR_IRQ_ENABLE, late_bit);
            wait_cycles($urandom_range(12));
            send_event(CODE_PORT_LATE);
            wait (link_data[15:8] === CODE_PORT_LATE && link_k === 2'b00);
            word_edge = reg_edge;
            wait_cycles(60);
            if (reg_irq !== 1'b1 || irq_rise_edge <= word_edge)
                fail("reg_irq did not rise on an enabled LATE flag");
            else
                record_phase("late_word_to_irq_rise", irq_rise_edge - word_edge);
            check_flags("port interrupt");
            request_edge     = req_rise_edge;
            acknowledge_edge = ack_rise_edge;
            wait_cycles(30);
            if (reg_irq !== 1'b0 || irq_fall_edge <= request_edge)
                fail("reg_irq did not fall after FLAGS was cleared");
            else
                record_phase("clear_ack_to_irq_fall", irq_fall_edge - acknowledge_edge);

            // Enable set while the flag is set
            reg_write(ADDR_IRQ_ENABLE, 32'h0);
            send_event(CODE_PORT_LATE);
            link_drain();
            wait_cycles($urandom_range(40, 30));
            if (reg_irq !== 1'b0)
                fail("reg_irq high on a flag that is not enabled");
            reg_write(ADDR_IRQ_ENABLE, late_bit);
            request_edge     = req_rise_edge;
            acknowledge_edge = ack_rise_edge;
            wait_cycles(30);
            if (reg_irq !== 1'b1 || irq_rise_edge <= request_edge)
                fail("reg_irq did not rise when its enable was set");
            else
                record_phase("enable_ack_to_irq_rise", irq_rise_edge - acknowledge_edge);
            check_flags("port interrupt enable");
            wait_cycles(30);
            if (reg_irq !== 1'b0)
                fail("reg_irq did not fall after FLAGS was cleared");
            reg_write(ADDR_IRQ_ENABLE, 32'h0);
        end
    endtask

    // Each reset alone in each reg_clk cycle of a read of ID, an ACTION
    // write and a MAP write, then an access in the first cycle after it
    task automatic port_resets();
        logic [31:0] data;
        bit          done;
        logic [31:0] value;
        logic [31:0] old_value;
        string       names [3] = '{"reg_rst_n", "ev_rst_n", "rx_rst_n"};

        write_fill_words();
        for (int which = 0; which < 3; which++) begin
            for (int step = 0; step < 3 * PORT_OFFSETS; step++) begin
                int kind;
                int offset;
                kind      = step % 3;
                offset    = step / 3;
                old_value = table_value(kind, step);
                value     = $urandom();
                fork
                    begin
                        table_access(kind, step, value, data, done);
                        if (which != 0 && !done)
                            fail($sformatf("access abandoned in %s", names[which]));
                        else if (done && kind == 0 && data !== ID_VALUE)
                            fail($sformatf("ID read across %s returns 0x%08h", names[which], data));
                    end
                    begin
                        wait (reg_req === 1'b1);
                        repeat (offset) @(posedge reg_clk);
                        #(REG_PERIOD * (0.2 + 0.5 * (step % 2)));
                        case (which)
                            0: pulse_reg_reset();
                            1: pulse_ev_reset();
                            default: begin
                                link_mode = LINK_DROPPED;
                                rx_rst_n  = 1'b0;
                                #(RX_RESET_MIN);
                                rx_rst_n  = 1'b1;
                                link_mode = LINK_OPTIONAL;
                                model.allow_flags(32'(1) << FLAG_LINK_ERROR);
                            end
                        endcase
                    end
                join

                reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID after ", names[which]});
                // Only reg_rst_n may abandon the write
                table_check(kind, step, (which == 0) ? old_value : value, value,
                            {names[which], " in a table write"});
            end
        end
    endtask

    task automatic case_port();
        logic [31:0] seconds_value;

        bring_up();

        seconds_value = $urandom() | 32'h1;
        for (int b = 31; b >= 0; b--)
            send_event(seconds_value[b] ? CODE_SHIFT_1 : CODE_SHIFT_0);
        send_event(CODE_SECONDS, 8'hA7);
        link_drain();
        wait_cycles(40);

        for (int round = 0; round < PORT_ROUNDS; round++)
            port_series(round, seconds_value);
        port_timing();
        port_interrupt();
        port_resets();

        model.allow_flags(32'(1) << FLAG_LINK_ERROR);
        restart(0);
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Sustained workload
    // -------------------------------------------------------------------------

    task automatic case_workload();
        longint first;
        longint window_start;
        longint window_end;
        int     rises;
        real    rate;

        bring_up();

        // Two actions of equal delay to two channels, every cycle
        for (int pair = 0; pair < 4; pair++) begin
            write_action(8'h20 + pair, 0, make_action(1'b0, 2 * pair, 1, 80));
            write_action(8'h20 + pair, 1, make_action(1'b1, 2 * pair + 1, 1, 80));
            write_map(8'h20 + pair, 1, 8'h20 + pair);
        end
        write_action(8'h24, 0, make_action(1'b0, 0, 1, 1000000));
        write_action(8'h24, 1, make_action(1'b1, 5, 1, 1000000));
        write_map(8'h24, 1, 8'h24);

        link_drain();
        first = cycle + 10;
        for (int n = 0; n < 1600; n++)
            send_event(8'h20 + n % 4, 8'(n), first + n);
        link_drain();
        wait_until(first + latency + 80 + 1700);

        // Pulse rises in the steady state, every channel
        window_start = first + latency + 80 + 200;
        window_end   = window_start + 1200;
        rises        = 0;
        for (longint c = window_start; c < window_end; c++)
            for (int k = 0; k < 8; k++)
                if (observed[c][k] && !observed[c - 1][k])
                    rises++;
        rate = real'(rises) / real'(window_end - window_start);
        $display("FIGURE actions_per_cycle %0.3f", rate);
        check_flags("spread workload");

        // Two channels fed every cycle, far ahead, so each takes one
        // append a cycle through its credits.
        first = cycle + 10;
        for (int n = 0; n < 256; n++)
            send_event(8'h24, 8'(n), first + n);
        link_drain();
        wait_cycles(100);
        reg_expect(ADDR_CH_STATUS + 16'd0, 32'd256, 32'h1FF, "CH_STATUS 0 after 256 appends");
        reg_expect(ADDR_CH_STATUS + 16'd5, 32'd256, 32'h1FF, "CH_STATUS 5 after 256 appends");
        check_flags("two channels every cycle");
        reg_expect(ADDR_STATUS, 32'h0000_2101, 32'h0000_FF01, "STATUS with two busy channels");
    endtask

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    task automatic run_case(string name);
        traffic_on    = 1'b0;
        case (name)
            "traffic":   case_traffic();
            "order":     case_order();
            "limits":    case_limits();
            "overflow":  case_overflow();
            "stall":     case_stall();
            "host":      case_host();
            "reset_rx":  case_reset_rx();
            "reset_ev":  case_reset_ev();
            "reset_reg": case_reset_reg();
            "reset_all": case_reset_all();
            "port":      case_port();
            "workload":  case_workload();
            default:     fail($sformatf("unknown test %s", name));
        endcase
    endtask
