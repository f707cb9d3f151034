// =============================================================================
// evr_channel_tb.sv
// Self-checking unit testbench for evr_channel
// =============================================================================

`timescale 1ns / 1ps

module evr_channel_tb;

    parameter int FIFO_DEPTH = 8;
    parameter int SEED       = 1;

    localparam int P = 2;

    // -------------------------------------------------------------------------
    // Clock, regional gate and sequencer time
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [23:0] seq_time = '0;
    logic        push_valid = 1'b0;
    logic [23:0] push_time = '0;
    logic [7:0]  push_width = '0;
    logic [3:0]  pop_gray;
    logic        busy;
    logic        pulse;
    logic        late;
    logic        conflict;
    logic        overflow;
    logic        late_clear = 1'b0;
    logic        conflict_clear = 1'b0;
    logic        overflow_clear = 1'b0;
    logic [8:0]  entry_count;

    always #3.571 clk = ~clk;

    // Latch-based gate as in the regional clock gate cell
    logic gate_enable;
    logic gate_latch = 1'b0;
    logic gated_clk;

    assign gate_enable = push_valid || busy || late_clear || conflict_clear || overflow_clear || !rst_n;

    always_latch begin
        if (!clk)
            gate_latch = gate_enable;
    end

    assign gated_clk = clk && gate_latch;

    // Test enable of the register gates: low, or with +scan_en=toggle a
    // random level each cycle, which must leave every result unchanged
    string scan_mode = "low";

    initial begin
        void'($value$plusargs("scan_en=%s", scan_mode));
        if (scan_mode != "low" && scan_mode != "toggle") begin
            $display("FAIL evr_channel_tb: unknown scan_en mode %s", scan_mode);
            $finish;
        end
    end

    always @(negedge clk) begin
        if (scan_mode == "toggle")
            scan_en <= 1'($urandom_range(0, 1));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seq_time <= '0;
        else
            seq_time <= seq_time + 24'd1;
    end

    evr_channel #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_dut (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .seq_time       (seq_time),
        .push_valid     (push_valid),
        .push_time      (push_time),
        .push_width     (push_width),
        .pop_gray       (pop_gray),
        .busy           (busy),
        .pulse          (pulse),
        .late           (late),
        .conflict       (conflict),
        .overflow       (overflow),
        .late_clear     (late_clear),
        .conflict_clear (conflict_clear),
        .overflow_clear (overflow_clear),
        .entry_count    (entry_count)
    );

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    int          errors = 0;
    int          cycle = 0;
    int          expected [int];
    int          fired_count [int];
    int          late_fires = 0;
    bit          require_on_time = 1'b1;
    int          fire_total = 0;
    logic        model_pulse = 1'b0;
    int          model_remaining = 0;
    logic        fire_seen = 1'b0;
    logic [7:0]  fire_seen_width = '0;
    int          last_fire_cycle [int];
    int          outstanding = 0;
    logic [3:0]  pop_gray_seen = '0;

    // Coverage counters
    int          cover_bypass = 0;
    int          cover_abandon = 0;
    int          cover_void = 0;
    int          cover_reject = 0;
    int          cover_take_search = 0;
    int          cover_refill_in_insert = 0;
    int          cover_void_landing = 0;
    int          cover_void_flight = 0;
    int          cover_void_issue = 0;
    int          cover_take_fire = 0;
    int          cover_found = 0;
    int          cover_hold = 0;
    int          cover_drop_wait = 0;
    int          cover_tail_wait = 0;
    int          cover_tail_fire = 0;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] g);
        logic [3:0] b;
        b[3] = g[3];
        b[2] = b[3] ^ g[2];
        b[1] = b[2] ^ g[1];
        b[0] = b[1] ^ g[0];
        return b;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Fire and pulse checks, sampled in the middle of each cycle
    always @(negedge clk) begin
        if (rst_n && gate_latch) begin
            fire_seen <= u_dut.fire;
            fire_seen_width <= u_dut.fire_width;
            if (u_dut.fire) begin
                int fire_time;
                fire_time = int'(u_dut.u_queue_engine.window_word[0][31:8]);
                fire_total++;
                if (!expected.exists(fire_time)) begin
                    $display("ERROR cycle %0d: time %0d fired but is not expected (or fired twice)", cycle, fire_time);
                    errors++;
                end else begin
                    if (expected[fire_time] != int'(u_dut.fire_width)) begin
                        $display("ERROR cycle %0d: time %0d fired with width %0d, expected %0d",
                                 cycle, fire_time, u_dut.fire_width, expected[fire_time]);
                        errors++;
                    end
                    expected.delete(fire_time);
                end
                // In the fire cycle the local time equals the action time,
                // so the pulse rises when the broadcast time is T + P
                if (24'(fire_time + P - 1) != seq_time) begin
                    late_fires++;
                    if (require_on_time) begin
                        $display("ERROR cycle %0d: time %0d fired late at broadcast time %0d", cycle, fire_time, seq_time);
                        errors++;
                    end
                end
            end
        end else begin
            fire_seen <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            model_pulse     <= 1'b0;
            model_remaining <= 0;
        end else if (fire_seen) begin
            model_pulse     <= 1'b1;
            model_remaining <= int'(fire_seen_width) - 1;
        end else if (model_remaining != 0) begin
            model_remaining <= model_remaining - 1;
        end else begin
            model_pulse <= 1'b0;
        end
    end

    always @(negedge clk) begin
        if (rst_n && pulse !== model_pulse) begin
            $display("ERROR cycle %0d: pulse %b, model %b", cycle, pulse, model_pulse);
            errors++;
        end
        if (rst_n && u_dut.u_queue_engine.stage1_bypass && gate_latch)
            cover_bypass++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.inserting
            && u_dut.u_queue_engine.phase != 2'd2 && u_dut.u_queue_engine.phase_next == 2'd2)
            cover_abandon++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.void_other)
            cover_void++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.window_take && u_dut.u_queue_engine.refill_slot)
            cover_reject++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.refill_check
            && u_dut.u_queue_engine.phase == 2'd0 && u_dut.u_queue_engine.insert_end)
            cover_take_search++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.landing && u_dut.u_queue_engine.inserting)
            cover_refill_in_insert++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.void_other) begin
            if (u_dut.u_queue_engine.stage2_live)
                cover_void_landing++;
            else if (u_dut.u_queue_engine.other_in_flight)
                cover_void_flight++;
            else if (u_dut.u_queue_engine.refill_issue)
                cover_void_issue++;
        end
        if (rst_n && gate_latch && u_dut.u_queue_engine.window_take && u_dut.u_queue_engine.refill_slot
            && u_dut.u_queue_engine.fire)
            cover_take_fire++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.inserting && u_dut.u_queue_engine.probe_state == 2'd3)
            cover_found++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.refill_want && !u_dut.u_queue_engine.refill_issue)
            cover_hold++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.drop_last && u_dut.action_valid)
            cover_drop_wait++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.tail_landing && u_dut.u_queue_engine.pending_valid)
            cover_tail_wait++;
        if (rst_n && gate_latch && u_dut.u_queue_engine.tail_fetch && u_dut.u_queue_engine.fire)
            cover_tail_fire++;
    end

    // Credits, as the lookup keeps them
    logic [3:0] pops_now;

    assign pops_now = gray_to_binary(pop_gray) - gray_to_binary(pop_gray_seen);

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding   <= 0;
            pop_gray_seen <= '0;
        end else begin
            outstanding   <= outstanding + int'(push_valid)
                           - int'(pops_now);
            pop_gray_seen <= pop_gray;
        end
    end

    // -------------------------------------------------------------------------
    // Insert length measurement
    // -------------------------------------------------------------------------

    int insert_start = -1;
    int insert_moves = 0;
    int insert_cycles = 0;
    int insert_checked = 0;
    bit check_insert_length = 1'b0;

    always @(negedge clk) begin
        if (rst_n && gate_latch) begin
            if (!u_dut.u_queue_engine.inserting && u_dut.u_queue_engine.inserting_next)
                insert_start = cycle;
            if (u_dut.u_queue_engine.inserting && !u_dut.u_queue_engine.inserting_next
                && u_dut.u_queue_engine.phase == 2'd1 && insert_start >= 0) begin
                insert_moves  = int'(u_dut.u_queue_engine.moves);
                insert_cycles = cycle + 1 - insert_start + 1;
                if (check_insert_length) begin
                    insert_checked++;
                    // Specification, section 3.4 counts the difference of the
                    // cycle numbers; the check below counts both end cycles.
                    $display("insert of %0d moves: write %0d cycles after the examination",
                             insert_moves, cycle + 1 - insert_start);
                    if (insert_cycles != 18 + insert_moves) begin
                        $display("ERROR: insert took %0d cycles with %0d moves, expected %0d",
                                 insert_cycles, insert_moves, 18 + insert_moves);
                        errors++;
                    end
                end
                insert_start = -1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus tasks
    // -------------------------------------------------------------------------

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic reset_dut();
        @(negedge clk);
        rst_n = 1'b0;
        push_valid = 1'b0;
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        expected.delete();
        require_on_time = 1'b1;
        wait_cycles(2);
    endtask

    // Push one action now, relative to the broadcast time of the push cycle
    task automatic push(input int at_time, input int width, input bit expect_fire);
        @(negedge clk);
        while (outstanding + int'(push_valid) >= FIFO_DEPTH) begin
            push_valid = 1'b0;
            @(negedge clk);
        end
        push_valid = 1'b1;
        push_time  = 24'(at_time);
        push_width = 8'(width);
        if (expect_fire)
            expected[at_time & 24'hffffff] = width;
        @(posedge clk);
        #0.5 push_valid = 1'b0;
    endtask

    task automatic wait_idle(input int limit);
        int n;
        n = 0;
        while ((busy || expected.size() != 0 || outstanding != 0) && n < limit) begin
            @(posedge clk);
            n++;
        end
        wait_cycles(4);
    endtask

    task automatic wait_entries(input int n);
        while (int'(entry_count) < n)
            @(posedge clk);
    endtask

    task automatic wait_time(input int at_time);
        while (int'(seq_time) < at_time)
            @(posedge clk);
    endtask

    task automatic check_done(input string name, input bit exp_late, input bit exp_conflict,
                              input bit exp_overflow);
        wait_idle(200000);
        if (expected.size() != 0) begin
            $display("ERROR %s: %0d expected actions never fired", name, expected.size());
            foreach (expected[t])
                $display("  missing time %0d", t);
            errors++;
        end
        if (late !== exp_late || conflict !== exp_conflict || overflow !== exp_overflow) begin
            $display("ERROR %s: flags late %b conflict %b overflow %b, expected %b %b %b",
                     name, late, conflict, overflow, exp_late, exp_conflict, exp_overflow);
            errors++;
        end
        if (entry_count != 0 || busy) begin
            $display("ERROR %s: not idle at the end (entries %0d, busy %b)", name, entry_count, busy);
            errors++;
        end
        $display("case %-34s done at cycle %0d, errors so far %0d", name, cycle, errors);
        @(negedge clk);
        late_clear = 1'b1;
        conflict_clear = 1'b1;
        overflow_clear = 1'b1;
        @(negedge clk);
        late_clear = 1'b0;
        conflict_clear = 1'b0;
        overflow_clear = 1'b0;
    endtask

    // Fill: two window entries and n SRAM entries by appends
    task automatic fill_queue(input int first_times [], input int width);
        foreach (first_times[i])
            push(first_times[i], width, 1'b1);
        wait_entries(first_times.size());
    endtask

    // -------------------------------------------------------------------------
    // Cases
    // -------------------------------------------------------------------------

    int base_time;
    int times [];
    int rng;

    initial begin
        rng = SEED;

        // Appends, window entry and single pulses
        reset_dut();
        base_time = int'(seq_time) + 100;
        for (int i = 0; i < 20; i++)
            push(base_time + 2 * i, 1 + i % 3, 1'b1);
        check_done("appends", 1'b0, 1'b0, 1'b0);

        // Insert length with no fire during the insert
        check_insert_length = 1'b1;
        for (int variant = 0; variant < 6; variant++) begin
            int n;
            int position;
            n = (variant == 5) ? 256 : (variant == 4 ? 120 : 10 + variant * 20);
            position = (variant * 37) % n;
            reset_dut();
            base_time = int'(seq_time) + 2000;
            push(base_time, 1, 1'b1);
            push(base_time + 2, 1, 1'b1);
            for (int i = 0; i < n - ((variant == 5) ? 1 : 0); i++)
                push(base_time + 10 + 4 * i, 1, 1'b1);
            wait_entries(2 + n - ((variant == 5) ? 1 : 0));
            push(base_time + 10 + 4 * position + 1, 2, 1'b1);
            check_done($sformatf("insert length n=%0d", n), 1'b0, 1'b0, 1'b0);
        end
        check_insert_length = 1'b0;
        $display("insert length checked on %0d inserts", insert_checked);

        // Finding 1: a pop in each cycle after a fire
        for (int offset = 0; offset < 8; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 60;
            times = '{base_time, base_time + 20, base_time + 40, base_time + 60};
            fill_queue(times, 1);
            wait_time(base_time + P - 1 + offset);
            push(base_time + 80, 1, 1'b1);
            check_done($sformatf("window pop after fire +%0d", offset), 1'b0, 1'b0, 1'b0);
        end

        // Finding 2: fires during the search and the shift, insert at base
        for (int offset = -4; offset < 40; offset += 2) begin
            reset_dut();
            base_time = int'(seq_time) + 300;
            push(base_time, 1, 1'b1);
            push(base_time + 100, 1, 1'b1);
            for (int i = 0; i < 60; i++)
                push(base_time + 200 + 100 * i, 1, 1'b1);
            wait_entries(62);
            wait_time(base_time + P - 1 - offset);
            push(base_time + 150, 1, 1'b1);
            check_done($sformatf("insert at base, fire at +%0d", offset), 1'b0, 1'b0, 1'b0);
        end

        // Finding 2: two fires on consecutive ticks during the search
        for (int offset = 0; offset < 24; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 300;
            push(base_time, 1, 1'b1);
            push(base_time + 2, 1, 1'b1);
            for (int i = 0; i < 40; i++)
                push(base_time + 200 + 10 * i, 1, 1'b1);
            wait_entries(42);
            wait_time(base_time + P - 1 - offset);
            push(base_time + 100, 1, 1'b1);
            check_done($sformatf("two fires in search +%0d", offset), 1'b0, 1'b0, 1'b0);
        end

        // The pending action takes the slot of a refill checked one cycle
        // after it lands: from slot 1 with a fire in the check cycle, or from
        // slot 0 with the other refill landing, in flight or being issued
        for (int spacing = 1; spacing <= 5; spacing++) begin
            for (int offset = 0; offset < 24; offset += 2) begin
                reset_dut();
                base_time = int'(seq_time) + 300;
                push(base_time, 1, 1'b1);
                push(base_time + spacing, 1, 1'b1);
                for (int i = 0; i < 40; i++)
                    push(base_time + 200 + 10 * i, 1, 1'b1);
                wait_entries(42);
                wait_time(base_time + P - 1 - offset);
                push(base_time + 100, 1, 1'b1);
                check_done($sformatf("take after check, spacing %0d +%0d", spacing, offset), 1'b0, 1'b0, 1'b0);
            end
        end

        // Second review: the window slot is taken while the shift runs
        reset_dut();
        base_time = int'(seq_time) + 200;
        push(base_time + 30, 1, 1'b1);
        push(base_time + 35, 1, 1'b1);
        push(base_time + 40, 1, 1'b1);
        for (int i = 0; i < 99; i++)
            push(base_time + 1000 + i, 1, 1'b1);
        wait_entries(102);
        wait_time(base_time);
        push(base_time + 50, 1, 1'b1);
        require_on_time = 1'b0;
        check_done("second review, shift overtaken", 1'b1, 1'b0, 1'b0);

        // Same case with spacing that keeps every fire on time
        for (int offset = 0; offset < 30; offset += 3) begin
            reset_dut();
            base_time = int'(seq_time) + 260;
            push(base_time + 30, 1, 1'b1);
            push(base_time + 35, 1, 1'b1);
            push(base_time + 40, 1, 1'b1);
            for (int i = 0; i < 99; i++)
                push(base_time + 1000 + 2 * i, 1, 1'b1);
            wait_entries(102);
            wait_time(base_time - offset);
            push(base_time + 50, 1, 1'b1);
            check_done($sformatf("shift overtaken +%0d", offset), 1'b0, 1'b0, 1'b0);
        end

        // Finding 4: entries on consecutive ticks fire once, late after the window
        reset_dut();
        base_time = int'(seq_time) + 40;
        for (int i = 0; i < 6; i++)
            push(base_time + i, 1, 1'b1);
        require_on_time = 1'b0;
        check_done("consecutive ticks", 1'b1, 1'b0, 1'b0);
        $display("consecutive ticks: %0d late fires", late_fires);

        // Spacing of two ticks always fires on time
        reset_dut();
        base_time = int'(seq_time) + 80;
        for (int i = 0; i < 60; i++)
            push(base_time + 2 * i, 1 + i % 4, 1'b1);
        check_done("spacing 2", 1'b0, 1'b0, 1'b0);

        // Finding 4: an action falls due during a long shift
        reset_dut();
        base_time = int'(seq_time) + 330;
        push(base_time, 1, 1'b1);
        push(base_time + 2, 1, 1'b1);
        for (int i = 0; i < 20; i++)
            push(base_time + 4 + 2 * i, 1, 1'b1);
        for (int i = 0; i < 180; i++)
            push(base_time + 10000 + i * 3, 1, 1'b1);
        wait_entries(202);
        wait_time(base_time - 60);
        push(base_time + 45, 3, 1'b1);
        check_done("falls due during a long shift", 1'b0, 1'b0, 1'b0);

        // Back-to-back actions are examined against flags forwarded from the
        // action ahead of them: window entries, prepends and equal times
        for (int offset = 0; offset < 6; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 200;
            push(base_time, 1, 1'b1);
            push(base_time + 100, 1, 1'b1);
            for (int i = 0; i < 10; i++)
                push(base_time + 300 + 10 * i, 1, 1'b1);
            wait_entries(12);
            wait_time(base_time - 80 + 3 * offset);
            push(base_time + 90, 2, 1'b1);
            push(base_time + 80, 2, 1'b1);
            push(base_time + 80, 3, 1'b0);
            push(base_time + 85, 2, 1'b1);
            push(base_time + 395, 1, 1'b1);
            push(base_time + 395, 2, 1'b0);
            push(base_time + 400, 1, 1'b1);
            check_done($sformatf("back-to-back forwarding +%0d", offset), 1'b0, 1'b1, 1'b0);
        end

        // Actions taken in the cycles around a refill landing
        for (int offset = 0; offset < 10; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 60;
            push(base_time, 1, 1'b1);
            push(base_time + 4, 1, 1'b1);
            push(base_time + 30, 1, 1'b1);
            push(base_time + 40, 1, 1'b1);
            wait_entries(4);
            wait_time(base_time - 6 + offset);
            push(base_time + 35, 1, 1'b1);
            push(base_time + 30, 2, 1'b0);
            push(base_time + 20, 1, 1'b1);
            check_done($sformatf("pops around a landing +%0d", offset), 1'b0, 1'b1, 1'b0);
        end

        // Late at insertion and conflicts
        reset_dut();
        base_time = int'(seq_time) + 400;
        push(base_time, 1, 1'b1);
        push(base_time + 10, 1, 1'b1);
        for (int i = 0; i < 30; i++)
            push(base_time + 100 + 10 * i, 1, 1'b1);
        wait_entries(32);
        push(base_time + 10, 1, 1'b0);
        push(base_time + 150, 1, 1'b0);
        push(base_time + 390, 1, 1'b0);
        push(base_time, 1, 1'b0);
        check_done("conflicts", 1'b0, 1'b1, 1'b0);

        reset_dut();
        push(int'(seq_time) - 5, 1, 1'b0);
        push(int'(seq_time) + 1, 1, 1'b0);
        check_done("late at insertion", 1'b1, 1'b0, 1'b0);

        // Finding 11: full queue, insert at the window, the middle and the tail
        for (int variant = 0; variant < 3; variant++) begin
            int dropped;
            reset_dut();
            base_time = int'(seq_time) + 3000;
            push(base_time, 1, 1'b1);
            push(base_time + 4, 1, 1'b1);
            for (int i = 0; i < 256; i++)
                push(base_time + 100 + 4 * i, 1, 1'b1);
            wait_entries(258);
            case (variant)
                0: begin
                    push(base_time + 2, 2, 1'b1);
                    dropped = base_time + 100 + 4 * 255;
                end
                1: begin
                    push(base_time + 100 + 4 * 128 + 1, 2, 1'b1);
                    dropped = base_time + 100 + 4 * 255;
                end
                default: begin
                    push(base_time + 100 + 4 * 256, 2, 1'b0);
                    dropped = -1;
                end
            endcase
            if (dropped >= 0)
                expected.delete(dropped);
            check_done($sformatf("full queue, variant %0d", variant), 1'b0, 1'b0, 1'b1);
        end

        // Full queue, an action earlier than window entry 1: the SRAM tail is
        // dropped, so actions behind it meet the time of the entry before it.
        // The old tail time and a time just below it overflow and do not
        // conflict. With no gap the first one waits through the tail read.
        for (int gap = 0; gap < 4; gap++) begin
            reset_dut();
            base_time = int'(seq_time) + 3000;
            push(base_time, 1, 1'b1);
            push(base_time + 4, 1, 1'b1);
            for (int i = 0; i < 256; i++)
                push(base_time + 100 + 4 * i, 1, 1'b1);
            wait_entries(258);
            push(base_time + 2, 2, 1'b1);
            wait_cycles(gap);
            push(base_time + 100 + 4 * 255, 1, 1'b0);
            push(base_time + 100 + 4 * 254 + 2, 1, 1'b0);
            expected.delete(base_time + 100 + 4 * 255);
            check_done($sformatf("full prepend, actions behind +%0d", gap), 1'b0, 1'b0, 1'b1);
        end

        // Full queue with window entry 0 firing around the new action. The
        // action is examined lag cycles after the fire (negative: before it),
        // since a push at broadcast time T + lag - 2 is examined at T + lag + 1
        // and T fires at T + 1.
        // Before the fire it finds 258 entries, and the fire falls into the
        // tail read, the search or the shift. A window insert that meets the
        // fire waits and then finds room. An insert examined in the fire cycle
        // still finds 258 entries, and an append one cycle later still finds
        // 256 in the SRAM part, since the refill lowers the count at issue.
        // A later action at the dropped time then checks the tail register.
        for (int variant = 0; variant < 3; variant++) begin
            for (int lag = -12; lag <= 8; lag++) begin
                int action_time;
                int dropped;
                bit full;
                case (variant)
                    0:       full = (lag < 0);
                    1:       full = (lag <= 0);
                    default: full = (lag <= 1);
                endcase
                reset_dut();
                base_time = int'(seq_time) + 1500;
                push(base_time, 1, 1'b1);
                push(base_time + 8, 1, 1'b1);
                for (int i = 0; i < 256; i++)
                    push(base_time + 100 + 4 * i, 1, 1'b1);
                wait_entries(258);
                wait_time(base_time + lag - 2);
                case (variant)
                    0: begin
                        action_time = full ? base_time + 6 : base_time + 20;
                        dropped     = full ? base_time + 100 + 4 * 255 : -1;
                    end
                    1: begin
                        action_time = base_time + 100 + 4 * 128 + 1;
                        dropped     = full ? base_time + 100 + 4 * 255 : -1;
                    end
                    default: begin
                        action_time = base_time + 100 + 4 * 256;
                        dropped     = full ? action_time : -1;
                    end
                endcase
                push(action_time, 2, dropped != action_time);
                if (dropped >= 0 && dropped != action_time)
                    expected.delete(dropped);
                wait_time(base_time + 400);
                if (dropped >= 0)
                    push(dropped, 3, 1'b1);
                check_done($sformatf("full queue with fire, variant %0d lag %0d", variant, lag), 1'b0, 1'b0, full);
            end
        end

        // Full queue: the actions behind an insert meet the tail that the
        // dropped entry leaves. The second one repeats the dropped time, so
        // against the new tail it overflows and does not conflict.
        for (int gap = 0; gap < 3; gap++) begin
            reset_dut();
            base_time = int'(seq_time) + 3000;
            push(base_time, 1, 1'b1);
            push(base_time + 4, 1, 1'b1);
            for (int i = 0; i < 256; i++)
                push(base_time + 100 + 4 * i, 1, 1'b1);
            wait_entries(258);
            push(base_time + 100 + 4 * 253 + 1, 2, 1'b1);
            wait_cycles(gap);
            push(base_time + 100 + 4 * 255, 1, 1'b0);
            push(base_time + 100 + 4 * 256, 1, 1'b0);
            expected.delete(base_time + 100 + 4 * 255);
            check_done($sformatf("full queue, actions behind +%0d", gap), 1'b0, 1'b0, 1'b1);
        end

        // Finding 12: appends into a draining queue exercise the bypass
        reset_dut();
        base_time = int'(seq_time) + 30;
        for (int i = 0; i < 120; i++)
            push(base_time + 2 * i, 1, 1'b1);
        check_done("appends while draining", 1'b0, 1'b0, 1'b0);

        // Finding 12: an append lands on base while a refill reads it
        for (int offset = 0; offset < 8; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 40;
            push(base_time, 1, 1'b1);
            push(base_time + 1, 1, 1'b1);
            push(base_time + 10, 1, 1'b1);
            wait_entries(3);
            wait_time(base_time - 2 + offset);
            push(base_time + 20, 1, 1'b1);
            push(base_time + 22, 1, 1'b1);
            check_done($sformatf("append at base during refill +%0d", offset), 1'b0, 1'b0, 1'b0);
        end
        // Appends into an empty SRAM part while two window entries fire on
        // consecutive ticks: a refill waits behind a carried one
        for (int offset = 0; offset < 8; offset++) begin
            reset_dut();
            base_time = int'(seq_time) + 40;
            push(base_time, 1, 1'b1);
            push(base_time + 1, 1, 1'b1);
            wait_entries(2);
            wait_time(base_time - 3 + offset);
            push(base_time + 20, 1, 1'b1);
            push(base_time + 22, 1, 1'b1);
            push(base_time + 24, 1, 1'b1);
            check_done($sformatf("refill behind a carried one +%0d", offset), 1'b0, 1'b0, 1'b0);
        end
        if (cover_bypass == 0) begin
            $display("ERROR: the write bypass of the refill was never exercised");
            errors++;
        end

        // Random traffic, appends and inserts, spacing of two ticks
        reset_dut();
        begin
            int pushed;
            int t;
            int lead;
            int used [int];
            pushed = 0;
            lead = 4000;
            while (pushed < 3000) begin
                rng = rng * 1103515245 + 12345;
                if (expected.size() < 180 && ((rng >>> 16) & 3) != 0) begin
                    rng = rng * 1103515245 + 12345;
                    t = int'(seq_time) + lead + ((rng >>> 8) & 16'hffff) % 6000;
                    if (!used.exists(t) && !used.exists(t - 1) && !used.exists(t + 1)) begin
                        used[t] = 1;
                        rng = rng * 1103515245 + 12345;
                        push(t, 1 + ((rng >>> 10) & 15), 1'b1);
                        pushed++;
                    end
                end else begin
                    wait_cycles(1 + ((rng >>> 12) & 7));
                end
            end
        end
        check_done("random", 1'b0, 1'b0, 1'b0);

        $display("coverage: bypass %0d, abandon %0d, void %0d, reject %0d, taken in search %0d, refills in insert %0d",
                 cover_bypass, cover_abandon, cover_void, cover_reject, cover_take_search, cover_refill_in_insert);
        $display("coverage: void landing %0d, in flight %0d, at issue %0d, take with fire %0d, found %0d, held %0d, drop with wait %0d",
                 cover_void_landing, cover_void_flight, cover_void_issue, cover_take_fire, cover_found,
                 cover_hold, cover_drop_wait);
        $display("coverage: tail read with wait %0d, tail read with fire %0d", cover_tail_wait, cover_tail_fire);
        $display("fires %0d, late fires %0d", fire_total, late_fires);
        if (cover_found == 0 || cover_take_fire == 0 || cover_drop_wait == 0 || cover_hold == 0
            || cover_void_landing == 0 || cover_void_flight == 0 || cover_void_issue == 0 || cover_reject == 0
            || cover_tail_wait == 0 || cover_tail_fire == 0) begin
            $display("ERROR: a hazard of the refill check, the search or the full queue was never exercised");
            errors++;
        end
        if (errors == 0)
            $display("PASS evr_channel_tb FIFO_DEPTH=%0d", FIFO_DEPTH);
        else
            $display("FAIL evr_channel_tb FIFO_DEPTH=%0d, %0d errors", FIFO_DEPTH, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL evr_channel_tb: timeout");
        $finish;
    end

endmodule
