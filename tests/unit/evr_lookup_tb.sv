// =============================================================================
// evr_lookup_tb.sv
// Unit testbench of the lookup and credit counters
// =============================================================================

`timescale 1ns/1ps

module evr_lookup_tb;

    parameter  int  FIFO_DEPTH = 8;
    localparam real PERIOD     = 7.142;
    localparam int  EVENTS     = 4096;
    localparam int  LATENCY    = 5;

    // -------------------------------------------------------------------------
    // Clock, gate and reset
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic gate_en;
    logic gate_open;
    logic lookup_clk;
    int   cycle = 0;
    int   errors = 0;

    always #(PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Latch-based regional gate, as in the top level
    always_latch begin
        if (!clk) begin
            gate_open = gate_en;
        end
    end

    assign lookup_clk = clk & gate_open;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic            fifo_valid;
    logic [7:0]      fifo_code;
    logic [23:0]     fifo_time;
    logic            fifo_pop;
    logic [8*5-1:0]  credits;
    logic [7:0]      push_valid;
    logic [8*24-1:0] push_time;
    logic [8*8-1:0]  push_width;
    logic [8*4-1:0]  pop_gray;
    logic            busy;
    logic            table_req = 1'b0;
    logic            table_wr = 1'b0;
    logic [9:0]      table_addr = '0;
    logic [31:0]     table_wdata = '0;
    logic            table_ack;
    logic [31:0]     table_rdata;

    assign gate_en = fifo_valid | busy | table_req;

    evr_lookup #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) dut (
        .clk         (lookup_clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .fifo_valid  (fifo_valid),
        .fifo_code   (fifo_code),
        .fifo_time   (fifo_time),
        .fifo_pop    (fifo_pop),
        .credits     (credits),
        .push_valid  (push_valid),
        .push_time   (push_time),
        .push_width  (push_width),
        .busy        (busy),
        .table_req   (table_req),
        .table_wr    (table_wr),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_ack   (table_ack),
        .table_rdata (table_rdata)
    );

    evr_credit #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_credit (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (push_valid),
        .pop_gray   (pop_gray),
        .credits    (credits)
    );

    // -------------------------------------------------------------------------
    // Event FIFO model
    // -------------------------------------------------------------------------

    logic [7:0]  event_code [EVENTS];
    logic [23:0] event_time [EVENTS];
    int          event_write = 0;
    int          event_read = 0;

    assign fifo_valid = event_read != event_write;
    assign fifo_code  = event_code[event_read % EVENTS];
    assign fifo_time  = event_time[event_read % EVENTS];

    always @(posedge lookup_clk) begin
        if (fifo_pop) begin
            event_read <= event_read + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Channel models
    // -------------------------------------------------------------------------

    // An entry written at one edge can be popped at the next, the fastest
    // that a channel can return it.
    int         channel_fill [8];
    logic [3:0] pop_count [8];
    bit         pop_enable [8];
    int         push_total = 0;
    int         first_push_cycle = -1;
    int         last_push_cycle = 0;
    int         last_push_on [8];
    int         previous_push_on [8];
    logic [31:0] expected [8][$];

    for (genvar k = 0; k < 8; k++) begin : gen_pop_gray
        assign pop_gray[4*k +: 4] = pop_count[k] ^ (pop_count[k] >> 1);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                channel_fill[k] = 0;
                pop_count[k]    <= 4'h0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (channel_fill[k] > 0 && pop_enable[k]) begin
                    channel_fill[k] = channel_fill[k] - 1;
                    pop_count[k]    <= pop_count[k] + 4'h1;
                end
                if (push_valid[k]) begin
                    check_push(k, {push_time[24*k +: 24], push_width[8*k +: 8]});
                    if (channel_fill[k] >= FIFO_DEPTH) begin
                        $display("ERROR cycle %0d: insertion FIFO %0d overrun", cycle, k);
                        errors++;
                    end
                    channel_fill[k] = channel_fill[k] + 1;
                end
            end
        end
    end

    function automatic void check_push(int k, logic [31:0] entry);
        logic [31:0] want;
        if (first_push_cycle < 0) begin
            first_push_cycle = cycle;
        end
        last_push_cycle = cycle;
        previous_push_on[k] = last_push_on[k];
        last_push_on[k] = cycle;
        push_total++;
        if (expected[k].size() == 0) begin
            $display("ERROR cycle %0d: channel %0d unexpected push %h", cycle, k, entry);
            errors++;
        end else begin
            want = expected[k].pop_front();
            if (want !== entry) begin
                $display("ERROR cycle %0d: channel %0d push %h, expected %h", cycle, k, entry, want);
                errors++;
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reference tables
    // -------------------------------------------------------------------------

    logic [15:0] map_table [256];
    logic [63:0] action_table [256];

    function automatic logic [31:0] action(bit last, int channel, int width, int delay);
        return {last, 3'(channel), 8'(width), 20'(delay)};
    endfunction

    // Expected pushes of one event, from the reference tables
    function automatic void expect_event(logic [7:0] code, logic [23:0] arrival);
        logic [7:0]  count;
        logic [7:0]  start;
        logic [31:0] act;
        bit          ended;
        count = map_table[code][15:8];
        start = map_table[code][7:0];
        ended = 1'b0;
        for (int w = 0; w < count && !ended; w++) begin
            for (int h = 0; h < 2 && !ended; h++) begin
                act = action_table[8'(start + w)][32*h +: 32];
                if (act[27:20] != 8'd0) begin
                    expected[act[30:28]].push_back({arrival + {4'h0, act[19:0]}, act[27:20]});
                end
                ended = act[31];
            end
        end
    endfunction

    task automatic send_event(logic [7:0] code, logic [23:0] arrival);
        event_code[event_write % EVENTS] = code;
        event_time[event_write % EVENTS] = arrival;
        expect_event(code, arrival);
        event_write++;
    endtask

    // -------------------------------------------------------------------------
    // Host access
    // -------------------------------------------------------------------------

    task automatic host(input bit write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
        @(negedge clk);
        table_req   = 1'b1;
        table_wr    = write;
        table_addr  = addr;
        table_wdata = data;
        do begin
            @(negedge clk);
        end while (!table_ack);
        rdata     = table_rdata;
        table_req = 1'b0;
    endtask

    task automatic write_map(int code, logic [15:0] value);
        logic [31:0] unused;
        host(1'b1, 10'h100 | 10'(code), {16'h0, value}, unused);
        map_table[code] = value;
    endtask

    task automatic write_action(int word, int half, logic [31:0] value);
        logic [31:0] unused;
        host(1'b1, 10'h200 | 10'(2 * word + half), value, unused);
        action_table[word][32*half +: 32] = value;
    endtask

    task automatic check_tables(string label);
        logic [31:0] value;
        int          bad;
        bad = 0;
        for (int code = 0; code < 256; code++) begin
            host(1'b0, 10'h100 | 10'(code), 32'h0, value);
            if (value !== {16'h0, map_table[code]}) begin
                bad++;
            end
        end
        for (int half = 0; half < 512; half++) begin
            host(1'b0, 10'h200 | 10'(half), 32'h0, value);
            if (value !== action_table[half / 2][32*(half % 2) +: 32]) begin
                if (bad < 4) begin
                    $display("ERROR %s: action half %0d reads %h, expected %h", label, half, value,
                             action_table[half / 2][32*(half % 2) +: 32]);
                end
                bad++;
            end
        end
        if (bad != 0) begin
            errors += bad;
        end
        $display("%s: table read-back, %0d mismatches", label, bad);
    endtask

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 20) begin
            @(negedge clk);
            if (!fifo_valid && !busy && push_valid == 8'h00 && channel_total() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    function automatic int channel_total();
        int total;
        total = 0;
        for (int k = 0; k < 8; k++) begin
            total += channel_fill[k];
        end
        return total;
    endfunction

    task automatic check_drained(string label);
        for (int k = 0; k < 8; k++) begin
            if (expected[k].size() != 0) begin
                $display("ERROR %s: channel %0d missing %0d pushes", label, k, expected[k].size());
                errors++;
            end
            if (credits[5*k +: 5] != 5'(FIFO_DEPTH)) begin
                $display("ERROR %s: channel %0d credits %0d when idle", label, k, credits[5*k +: 5]);
                errors++;
            end
        end
        $display("%s: drained, errors so far %0d", label, errors);
    endtask

    // -------------------------------------------------------------------------
    // Table contents
    // -------------------------------------------------------------------------

    // Codes 1 to 64 read words 0 to 63, two actions each on neighbouring
    // channels. Code 65 sends both actions of word 64 to channel 3, code 70
    // both of word 65 to channels 0 and 1. Codes 66 to 127 are random events
    // over words 100 to 220.
    task automatic load_tables();
        logic [31:0] a0;
        logic [31:0] a1;
        for (int w = 0; w < 256; w++) begin
            write_action(w, 0, 32'h0);
            write_action(w, 1, 32'h0);
        end
        for (int code = 0; code < 256; code++) begin
            write_map(code, 16'h0000);
        end
        for (int w = 0; w < 64; w++) begin
            write_action(w, 0, action(1'b0, (2 * w) % 8, 1 + w, $urandom % (1 << 20)));
            write_action(w, 1, action(1'b1, (2 * w + 1) % 8, 2 + w, $urandom % (1 << 20)));
            write_map(w + 1, {8'd1, 8'(w)});
        end
        write_action(64, 0, action(1'b0, 3, 5, 100));
        write_action(64, 1, action(1'b1, 3, 6, 90));
        write_map(65, {8'd1, 8'd64});
        write_action(65, 0, action(1'b0, 0, 7, 300));
        write_action(65, 1, action(1'b0, 1, 8, 301));
        write_map(200, {8'd1, 8'd65});
        for (int w = 100; w <= 220; w++) begin
            for (int h = 0; h < 2; h++) begin
                a0 = action(($urandom % 4) == 0, $urandom % 8, ($urandom % 6 == 0) ? 0 : 1 + $urandom % 255,
                            $urandom % (1 << 20));
                write_action(w, h, a0);
            end
        end
        for (int code = 66; code < 128; code++) begin
            a1 = {16'h0, 8'($urandom % 5), 8'(100 + $urandom % 117)};
            write_map(code, a1[15:0]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    task automatic throughput(string label, int first_code, int codes, int count);
        real rate;
        wait_idle();
        push_total       = 0;
        first_push_cycle = -1;
        @(negedge clk);
        for (int i = 0; i < count; i++) begin
            send_event(8'(first_code + i % codes), 24'($urandom));
        end
        wait_idle();
        rate = real'(push_total) / real'(last_push_cycle - first_push_cycle + 1);
        $display("%s: %0d actions in %0d cycles", label, push_total, last_push_cycle - first_push_cycle + 1);
        $display("FIGURE actions_per_cycle %0.3f", rate);
        if (rate < 1.95) begin
            $display("ERROR %s: %0.3f actions per cycle, below 2 sustained", label, rate);
            errors++;
        end
        check_drained(label);
    endtask

    task automatic same_channel_pair();
        wait_idle();
        @(negedge clk);
        send_event(8'd65, 24'h000100);
        wait_idle();
        if (last_push_on[3] - previous_push_on[3] != 1) begin
            $display("ERROR same-channel pair: pushes %0d cycles apart", last_push_on[3] - previous_push_on[3]);
            errors++;
        end
        check_drained("same-channel pair");
    endtask

    // An isolated one-word event, counted in edges from its pop to its push
    task automatic latency();
        int pop_cycle;
        int push_cycle;
        wait_idle();
        @(negedge clk);
        send_event(8'd1, 24'h000200);
        pop_cycle  = -1;
        push_cycle = -1;
        for (int i = 0; i < 20 && push_cycle < 0; i++) begin
            #1;
            if (fifo_pop && pop_cycle < 0) begin
                pop_cycle = cycle;
            end
            if (push_valid != 8'h00) begin
                push_cycle = cycle;
            end
            @(negedge clk);
        end
        $display("latency: %0d edges from fifo_pop to push_valid", push_cycle - pop_cycle);
        if (pop_cycle < 0 || push_cycle - pop_cycle != LATENCY) begin
            $display("ERROR latency: %0d edges, expected %0d", push_cycle - pop_cycle, LATENCY);
            errors++;
        end
        wait_idle();
        check_drained("latency");
    endtask

    task automatic random_traffic(string label, int count, bit stall_pops, bit host_writes);
        logic [31:0] unused;
        int          sent;
        sent = 0;
        fork
            begin
                while (sent < count) begin
                    @(negedge clk);
                    if ($urandom % 3 != 0) begin
                        send_event(8'(66 + $urandom % 62), 24'($urandom));
                        sent++;
                    end
                end
            end
            begin
                while (stall_pops && sent < count) begin
                    @(negedge clk);
                    pop_enable[$urandom % 8] = ($urandom % 4) != 0;
                end
            end
            begin
                // Words 0 to 63 and codes 128 up are not used by this traffic
                while (host_writes && sent < count) begin
                    if ($urandom % 2 == 0) begin
                        write_action($urandom % 64, $urandom % 2, $urandom);
                    end else if ($urandom % 2 == 0) begin
                        write_map(128 + $urandom % 128, 16'($urandom));
                    end else begin
                        host(1'b0, 10'h200 | 10'($urandom % 128), 32'h0, unused);
                    end
                end
            end
        join
        for (int k = 0; k < 8; k++) begin
            pop_enable[k] = 1'b1;
        end
        wait_idle();
        check_drained(label);
    endtask

    task automatic credit_stall();
        int filled;
        wait_idle();
        pop_enable[5] = 1'b0;
        @(negedge clk);
        // Codes 3, 7, 11 ... read words with actions on channels 4 and 5
        for (int i = 0; i < 40; i++) begin
            send_event(8'(3 + 4 * (i % 16)), 24'($urandom));
        end
        repeat (300) @(negedge clk);
        filled = channel_fill[5];
        if (filled != FIFO_DEPTH || !busy || credits[25 +: 5] != 5'd0) begin
            $display("ERROR credit stall: fill %0d, busy %0b, credits %0d", filled, busy, credits[25 +: 5]);
            errors++;
        end
        $display("credit stall: channel 5 holds %0d entries, lookup busy %0b", filled, busy);
        pop_enable[5] = 1'b1;
        wait_idle();
        check_drained("credit stall");
    endtask

    task automatic new_value_after_write();
        logic [31:0] value;
        logic [7:0]  start;
        wait_idle();
        start = map_table[66][7:0];
        write_map(66, {8'd1, start});
        write_action(start, 0, action(1'b0, 6, 33, 12345));
        write_action(start, 1, action(1'b1, 2, 44, 54321));
        @(negedge clk);
        send_event(8'd66, 24'hFFFFF0);
        wait_idle();
        check_drained("new value after write");
    endtask

    // The address and data flops hold through the reset, so at worst the
    // interrupted write itself is lost.
    task automatic reset_during_write();
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [31:0] value;
        wait_idle();
        old_word = action_table[8'h85];
        fork
            begin
                @(negedge clk);
                table_req   = 1'b1;
                table_wr    = 1'b1;
                table_addr  = 10'h200 | 10'(2 * 8'h85);
                table_wdata = 32'hDEAD_BEEF;
                do begin
                    @(negedge clk);
                end while (!dut.host_issued);
                #(PERIOD / 2.0 - 0.3);
                rst_n = 1'b0;
                table_req = 1'b0;
            end
        join
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        for (int k = 0; k < 8; k++) begin
            expected[k].delete();
        end
        host(1'b0, 10'h200 | 10'(2 * 8'h85), 32'h0, value);
        new_word[31:0] = value;
        host(1'b0, 10'h200 | 10'(2 * 8'h85 + 1), 32'h0, value);
        new_word[63:32] = value;
        if (new_word[63:32] !== old_word[63:32] || (new_word[31:0] !== old_word[31:0] && new_word[31:0] !== 32'hDEAD_BEEF)) begin
            $display("ERROR reset during write: word 85 reads %h, was %h", new_word, old_word);
            errors++;
        end
        action_table[8'h85] = new_word;
        check_tables("reset during write");
    endtask

    initial begin
        for (int k = 0; k < 8; k++) begin
            pop_enable[k] = 1'b1;
        end
        #1;
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        load_tables();
        check_tables("table load");

        throughput("throughput, eight channels", 1, 64, 512);
        throughput("throughput, two channels every cycle", 200, 1, 512);
        same_channel_pair();
        latency();
        random_traffic("random events", 2000, 1'b0, 1'b0);
        random_traffic("random events, pop stalls", 2000, 1'b1, 1'b0);
        credit_stall();
        random_traffic("host access during traffic", 1500, 1'b1, 1'b1);
        check_tables("after host traffic");
        new_value_after_write();
        reset_during_write();
        random_traffic("traffic after reset", 300, 1'b0, 1'b0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL, %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("BENCH FAIL, watchdog");
        $finish;
    end

endmodule
