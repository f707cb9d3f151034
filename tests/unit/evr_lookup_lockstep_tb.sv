// =============================================================================
// evr_lookup_lockstep_tb.sv
// Lookup against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module evr_lookup_lockstep_tb;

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
    logic lookup_clk;

    always #(PERIOD / 2.0) clk = ~clk;

    logic            event_push = 1'b0;
    logic [7:0]      event_code = '0;
    logic [23:0]     event_time = '0;
    logic            fifo_valid;
    logic [7:0]      fifo_code;
    logic [23:0]     fifo_time;
    logic            fifo_busy;
    logic [8*5-1:0]  credits;
    logic [8*4-1:0]  pop_gray;
    logic            table_req = 1'b0;
    logic            table_wr = 1'b0;
    logic [9:0]      table_addr = '0;
    logic [31:0]     table_wdata = '0;

    logic            fifo_pop_ref;
    logic [7:0]      push_valid_ref;
    logic [8*24-1:0] push_time_ref;
    logic [8*8-1:0]  push_width_ref;
    logic            busy_ref;
    logic            table_ack_ref;
    logic [31:0]     table_rdata_ref;

    logic            fifo_pop_new;
    logic [7:0]      push_valid_new;
    logic [8*24-1:0] push_time_new;
    logic [8*8-1:0]  push_width_new;
    logic            busy_new;
    logic            table_ack_new;
    logic [31:0]     table_rdata_new;

    // The lookup gate as at the top level, from the released lookup's busy
    assign gate_enable = event_push | fifo_busy | busy_ref | table_req | ~rst_n | hold_open;

    evr_clock_gate_ref u_region_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    // -------------------------------------------------------------------------
    // Event FIFO and credit counters of release 1.2
    // -------------------------------------------------------------------------

    logic event_overflow;

    evr_event_fifo_ref u_event_fifo (
        .clk            (lookup_clk),
        .rst_n          (rst_n),
        .push_valid     (event_push),
        .push_code      (event_code),
        .push_time      (event_time),
        .pop            (fifo_pop_ref),
        .valid          (fifo_valid),
        .code           (fifo_code),
        .time_stamp     (fifo_time),
        .busy           (fifo_busy),
        .overflow       (event_overflow),
        .overflow_clear (1'b1)
    );

    evr_credit_ref #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_credit (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (push_valid_ref),
        .pop_gray   (pop_gray),
        .credits    (credits)
    );

    // -------------------------------------------------------------------------
    // Release 1.2 and current lookup
    // -------------------------------------------------------------------------

    evr_lookup_ref #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_ref (
        .clk         (lookup_clk),
        .rst_n       (rst_n),
        .fifo_valid  (fifo_valid),
        .fifo_code   (fifo_code),
        .fifo_time   (fifo_time),
        .fifo_pop    (fifo_pop_ref),
        .credits     (credits),
        .push_valid  (push_valid_ref),
        .push_time   (push_time_ref),
        .push_width  (push_width_ref),
        .busy        (busy_ref),
        .table_req   (table_req),
        .table_wr    (table_wr),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_ack   (table_ack_ref),
        .table_rdata (table_rdata_ref)
    );

    evr_lookup #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_new (
        .clk         (lookup_clk),
        .rst_n       (rst_n),
`ifdef CURRENT_SCAN_EN
        .scan_en     (scan_en),
`endif
        .fifo_valid  (fifo_valid),
        .fifo_code   (fifo_code),
        .fifo_time   (fifo_time),
        .fifo_pop    (fifo_pop_new),
        .credits     (credits),
        .push_valid  (push_valid_new),
        .push_time   (push_time_new),
        .push_width  (push_width_new),
        .busy        (busy_new),
        .table_req   (table_req),
        .table_wr    (table_wr),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_ack   (table_ack_new),
        .table_rdata (table_rdata_new)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    int resets = 0;

    initial begin
        repeat (3) @(posedge clk);
        #1.0 rst_n = 1'b1;
        forever begin
            repeat (5000 + random_below(40000)) @(posedge clk);
            #(0.5 + (PERIOD - 1.0) * real'(random_below(1000)) / 1000.0);
            rst_n = 1'b0;
            resets++;
            repeat (1 + random_below(4)) @(posedge clk);
            #1.0 rst_n = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Host table access
    // -------------------------------------------------------------------------

    // The register port holds address and data from the request to the
    // acknowledge and drops the request at the edge after it. The first
    // accesses write every map word and both halves of every action word.
    localparam int SETUP_WRITES = 256 + 512;

    int host_wait = 8;
    int host_accesses = 0;
    int host_reads = 0;

    function automatic logic [31:0] random_action();
        logic [31:0] action;
        action[19:0]  = random_chance(4) ? 20'(random_word()) : 20'(random_below(300));
        action[27:20] = random_chance(6) ? 8'd0 : 8'(1 + random_below(40));
        action[30:28] = 3'(random_word());
        action[31]    = random_chance(4);
        return action;
    endfunction

    function automatic logic [15:0] random_map_word();
        int words;
        case (random_below(8))
            0:       words = 0;
            1:       words = 4 + random_below(6);
            default: words = 1 + random_below(3);
        endcase
        return {8'(words), 8'(random_word())};
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_req <= 1'b0;
            host_wait <= 8;
        end else if (table_req) begin
            if (table_ack_ref)
                table_req <= 1'b0;
        end else if (host_wait != 0) begin
            host_wait   <= host_wait - 1;
            table_wr    <= random_chance(2);
            table_addr  <= 10'(random_word());
            table_wdata <= random_word();
        end else begin
            logic [9:0] address;
            if (host_accesses < SETUP_WRITES) begin
                address = 10'(256 + host_accesses);
                table_wr  <= 1'b1;
                host_wait <= 4 + random_below(4);
            end else begin
                address = random_chance(3) ? 10'(256 + random_below(256)) : 10'(512 + random_below(512));
                table_wr  <= random_chance(2);
                host_wait <= 10 + random_below(300);
            end
            table_req   <= 1'b1;
            table_addr  <= address;
            table_wdata <= address[9] ? random_action() : {16'(random_word()), random_map_word()};
            host_accesses++;
        end
    end

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    // No events while the tables are written. Later the event rate changes
    // in phases, from sparse to a push in every cycle.
    int event_rate = 4;
    int phase_left = 0;
    int events = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_push <= 1'b0;
        end else begin
            if (phase_left == 0) begin
                event_rate <= 1 + random_below(12);
                phase_left <= 100 + random_below(4000);
            end else begin
                phase_left <= phase_left - 1;
            end
            event_push <= host_accesses >= SETUP_WRITES && random_chance(event_rate);
            event_code <= 8'(random_word());
            event_time <= 24'(random_word());
            events     += int'(event_push);
            if (random_chance(300))
                hold_open <= ~hold_open;
        end
    end

    // -------------------------------------------------------------------------
    // Channels
    // -------------------------------------------------------------------------

    // Each channel drains its insertion FIFO at a rate of its own, which
    // changes in phases. A rate of 0 stalls the channel, as a long insert
    // does, so that the lookup waits on credits.
    logic [3:0] pop_count [8];

    for (genvar k = 0; k < 8; k++) begin : gen_channel
        int fill;
        int drain_rate;
        int drain_left;

        assign pop_gray[4*k +: 4] = pop_count[k] ^ (pop_count[k] >> 1);

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fill         <= 0;
                pop_count[k] <= '0;
                drain_left   <= 0;
            end else begin
                logic pop_now;
                if (drain_left == 0) begin
                    if (random_chance(8)) begin
                        drain_rate <= 0;
                        drain_left <= 20 + random_below(300);
                    end else begin
                        drain_rate <= 1 + random_below(3);
                        drain_left <= 20 + random_below(2000);
                    end
                end else begin
                    drain_left <= drain_left - 1;
                end
                pop_now = fill > 0 && drain_rate != 0 && random_chance(drain_rate);
                fill <= fill + int'(push_valid_ref[k]) - int'(pop_now);
                if (pop_now)
                    pop_count[k] <= pop_count[k] + 4'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    int pushes = 0;
    int pops = 0;
    int acks = 0;
    int credit_waits = 0;
    int drops = 0;
    int queue_full = 0;

    always @(negedge clk) begin
        cycle++;
        if (rst_n)
            checking = 1'b1;
        if (checking) begin
            compare("fifo_pop", fifo_pop_ref, fifo_pop_new);
            compare("push_valid", push_valid_ref, push_valid_new);
            compare("busy", busy_ref, busy_new);
            compare("table_ack", table_ack_ref, table_ack_new);
            compare_when(table_ack_ref, "table_rdata", table_rdata_ref, table_rdata_new);
            for (int k = 0; k < 8; k++) begin
                compare_when(push_valid_ref[k], $sformatf("push_time[%0d]", k),
                             push_time_ref[24*k +: 24], push_time_new[24*k +: 24]);
                compare_when(push_valid_ref[k], $sformatf("push_width[%0d]", k),
                             push_width_ref[8*k +: 8], push_width_new[8*k +: 8]);
            end
        end

        if (rst_n) begin
            pushes       += $countones(push_valid_ref);
            pops         += int'(fifo_pop_ref);
            acks         += int'(table_ack_ref);
            credit_waits += int'(u_ref.head_pend0 && !u_ref.go0);
            drops        += int'(u_ref.word_drop && u_ref.word_out_valid);
            queue_full   += int'(u_ref.queue_count == 2'd3);
        end

        if (cycle >= int'(cycles) || compare_limit()) begin
            report("evr_lookup",
                   pushes > 0 && pops > 0 && acks > SETUP_WRITES && credit_waits > 0 && drops > 0
                   && queue_full > 0 && resets > 0,
                   $sformatf("%0d pushes, %0d events taken, %0d table accesses, %0d cycles waiting on a credit, %0d words dropped after a last flag, %0d cycles with the action queue full, %0d resets",
                             pushes, pops, acks, credit_waits, drops, queue_full, resets));
            $finish;
        end
    end

endmodule
