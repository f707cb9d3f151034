// =============================================================================
// evr_channel_late_check_tb.sv
// Channel insert dropped late at a refill check
// =============================================================================

`timescale 1ns / 1ps

module evr_channel_late_check_tb;

    import evr_model_pkg::*;

    parameter int FIFO_DEPTH = 5;

    localparam int P = 2;

    // -------------------------------------------------------------------------
    // Clock, regional gate and sequencer time
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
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
    logic        flag_clear = 1'b0;
    logic [8:0]  entry_count;

    always #3.571 clk = ~clk;

    logic gate_enable;
    logic gate_latch = 1'b0;
    logic gated_clk;

    assign gate_enable = push_valid || busy || flag_clear || !rst_n;

    always_latch begin
        if (!clk)
            gate_latch = gate_enable;
    end

    assign gated_clk = clk && gate_latch;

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
        .scan_en        (1'b0),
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
        .late_clear     (flag_clear),
        .conflict_clear (flag_clear),
        .overflow_clear (flag_clear),
        .entry_count    (entry_count)
    );

    // -------------------------------------------------------------------------
    // Observed fires and pulse
    // -------------------------------------------------------------------------

    typedef struct {
        int time_value;
        int width;
        int rise;
    } seen_t;

    seen_t       seen [$];
    int          errors = 0;
    int          cycle = 0;
    int          case_errors = 0;
    logic        fire_seen = 1'b0;
    logic [7:0]  fire_seen_width = '0;
    logic        expected_pulse = 1'b0;
    int          remaining = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // The fire cycle is the cycle before the pulse rises
    always @(negedge clk) begin
        if (rst_n && gate_latch) begin
            fire_seen       <= u_dut.fire;
            fire_seen_width <= u_dut.fire_width;
            if (u_dut.fire) begin
                seen_t item;
                item.time_value = int'(u_dut.u_queue_engine.window_word[0][31:8]);
                item.width      = int'(u_dut.fire_width);
                item.rise       = int'(seq_time) + 1;
                seen.push_back(item);
                $display("  fire: time %0d width %0d, pulse rises at broadcast time %0d",
                         item.time_value, item.width, item.rise);
            end
        end else begin
            fire_seen <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_pulse <= 1'b0;
            remaining      <= 0;
        end else if (fire_seen) begin
            expected_pulse <= 1'b1;
            remaining      <= int'(fire_seen_width) - 1;
        end else if (remaining != 0) begin
            remaining <= remaining - 1;
        end else begin
            expected_pulse <= 1'b0;
        end
    end

    always @(negedge clk) begin
        if (rst_n && pulse !== expected_pulse) begin
            $display("ERROR cycle %0d: pulse %b, expected %b from the fires", cycle, pulse, expected_pulse);
            case_errors++;
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus and reference model
    // -------------------------------------------------------------------------

    evr_model model;
    int       push_seen;

    // The channel examines an action two cycles after its push, and the model
    // places the rise of a delay-0 action seven cycles before that examination
    task automatic push(input int at_time, input int width, input bit optional);
        int group;
        @(negedge clk);
        push_valid = 1'b1;
        push_time  = 24'(at_time);
        push_width = 8'(width);
        push_seen  = int'(seq_time);
        group      = optional ? model.new_group() : 0;
        model.insert(0, longint'(at_time + P), width, longint'(seq_time) - 5, group, 0);
        @(posedge clk);
        #0.5 push_valid = 1'b0;
    endtask

    task automatic reset_channel();
        @(negedge clk);
        rst_n = 1'b0;
        push_valid = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        seen.delete();
        case_errors = 0;
        model = new();
        repeat (2) @(posedge clk);
    endtask

    task automatic wait_time(input int at_time);
        while (int'(seq_time) < at_time)
            @(posedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Comparison with the model
    // -------------------------------------------------------------------------

    task automatic compare(input string name, input int idle_limit);
        int  n;
        int  matched;
        bit  used [];
        bit  must;
        bit  may;
        logic [2:0] flags;

        n = 0;
        while (busy && n < idle_limit) begin
            @(posedge clk);
            n++;
        end
        repeat (4) @(posedge clk);
        if (busy) begin
            $display("ERROR %s: channel still busy %0d cycles after the last push, entries %0d",
                     name, idle_limit, entry_count);
            case_errors++;
        end

        // Each model fire once, within its slip, with its width
        used = new[seen.size()];
        foreach (model.fires[i]) begin
            fire_t f;
            f = model.fires[i];
            if (f.removed)
                continue;
            matched = 0;
            foreach (seen[j]) begin
                if (seen[j].time_value + P == int'(f.start)) begin
                    used[j] = 1'b1;
                    matched++;
                    if (seen[j].rise < int'(f.start) || seen[j].rise > int'(f.start) + f.slip) begin
                        $display("ERROR %s: time %0d rose at %0d, model %0d to %0d", name,
                                 seen[j].time_value, seen[j].rise, f.start, f.start + f.slip);
                        case_errors++;
                    end
                    if (seen[j].width != f.width) begin
                        $display("ERROR %s: time %0d fired with width %0d, model %0d", name,
                                 seen[j].time_value, seen[j].width, f.width);
                        case_errors++;
                    end
                end
            end
            if (matched > 1) begin
                $display("ERROR %s: time %0d fired %0d times", name, f.start - P, matched);
                case_errors++;
            end
            if (matched == 0 && f.group == 0) begin
                $display("ERROR %s: time %0d never fired", name, f.start - P);
                case_errors++;
            end
            if (matched == 0 && f.group != 0)
                $display("  time %0d did not fire, which the model allows", f.start - P);
        end
        foreach (seen[j]) begin
            if (!used[j]) begin
                $display("ERROR %s: time %0d fired but the model holds no such entry", name,
                         seen[j].time_value);
                case_errors++;
            end
        end

        // Flags between what the model must set and what it may set
        flags = {overflow, conflict, late};
        for (int k = 0; k < 3; k++) begin
            int bit_index;
            bit_index = (k == 0) ? FLAG_LATE : ((k == 1) ? FLAG_CONFLICT : FLAG_OVERFLOW);
            must = model.flags_set[bit_index];
            may  = must || model.flags_maybe[bit_index];
            if ((must && !flags[k]) || (flags[k] && !may)) begin
                $display("ERROR %s: %s flag %b, model must %b may %b", name,
                         (k == 0) ? "LATE" : ((k == 1) ? "CONFLICT" : "OVERFLOW"), flags[k], must, may);
                case_errors++;
            end
        end

        errors += case_errors;
        $display("case %-40s %s, %0d errors", name, (case_errors == 0) ? "pass" : "FAIL", case_errors);
        @(negedge clk);
        flag_clear = 1'b1;
        @(negedge clk);
        flag_clear = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Case
    // -------------------------------------------------------------------------

    // Window entries at T and T + 1, SRAM entries at T + 40 and T + 44. X at
    // T + 3 lies before every SRAM entry, so its insert moves both of them
    // and writes X at base. The two window entries fire on consecutive ticks
    // during the last moves, and their refills read base and base + 1 while
    // the move into base + 1 is written. X is then behind the channel time at
    // the check of the first refill. Y at T + 60, pushed next, is appended
    // once the insert has finished.
    // The model places an insert earlier than the channel examines it, so it
    // cannot tell whether X is late at that check. X is optional here.
    int base_time;

    initial begin
        model = new();
        for (int lead = 16; lead <= 20; lead++) begin
            reset_channel();
            base_time = int'(seq_time) + 100;
            push(base_time, 1, 1'b0);
            push(base_time + 1, 1, 1'b0);
            push(base_time + 40, 1, 1'b0);
            push(base_time + 44, 1, 1'b0);
            while (int'(entry_count) < 4)
                @(posedge clk);
            wait_time(base_time - lead - 1);
            push(base_time + 3, 2, 1'b1);
            $display("X at T + 3 pushed at broadcast time T - %0d", base_time - push_seen);
            push(base_time + 60, 3, 1'b0);
            compare($sformatf("late at refill check, push at T - %0d", lead), 600);
        end

        if (errors == 0)
            $display("PASS evr_channel_late_check_tb FIFO_DEPTH=%0d", FIFO_DEPTH);
        else
            $display("FAIL evr_channel_late_check_tb FIFO_DEPTH=%0d, %0d errors", FIFO_DEPTH, errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL evr_channel_late_check_tb: timeout");
        $finish;
    end

endmodule
