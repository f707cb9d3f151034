// =============================================================================
// evr_reg_port_lockstep_tb.sv
// Register port against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module evr_reg_port_lockstep_tb;

    localparam real EV_PERIOD  = 7.142;
    localparam real REG_PERIOD = 20.0;

    `include "lockstep_compare.svh"

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic ev_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic ev_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic ev_rst_n_ev;
    logic reg_rst_n_reg;
    logic ev_rst_n_reg;
    logic reg_rst_n_ev;

    always #(EV_PERIOD / 2.0) ev_clk = ~ev_clk;

    initial begin
        #3.3;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // Reset synchronizers of release 1.2, as at the top level
    evr_reset_sync_ref u_ev_reset (
        .clk       (ev_clk),
        .rst_n     (ev_rst_n),
        .rst_n_out (ev_rst_n_ev)
    );

    evr_reset_sync_ref u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .rst_n_out (reg_rst_n_reg)
    );

    evr_sync_ref u_ev_reset_reg (
        .clk   (reg_clk),
        .rst_n (1'b1),
        .d     (ev_rst_n),
        .q     (ev_rst_n_reg)
    );

    evr_sync_ref u_reg_reset_ev (
        .clk   (ev_clk),
        .rst_n (1'b1),
        .d     (reg_rst_n),
        .q     (reg_rst_n_ev)
    );

    // Each reset pin at its minimum length of 400 ns or up to 600 ns
    // longer, alone or both together, asserted and released anywhere
    int ev_resets = 0;
    int reg_resets = 0;

    initial begin
        #(500.0);
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        forever begin
            int which;
            #(EV_PERIOD * real'(2000 + random_below(60000)));
            which = random_below(3);
            if (which != 1) begin
                ev_rst_n = 1'b0;
                ev_resets++;
            end
            if (which != 0) begin
                reg_rst_n = 1'b0;
                reg_resets++;
            end
            #(400.0 + real'(random_below(600)));
            ev_rst_n  = 1'b1;
            reg_rst_n = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Release 1.2 and current register port
    // -------------------------------------------------------------------------

    logic           reg_req = 1'b0;
    logic           reg_wr = 1'b0;
    logic [15:0]    reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic [31:0]    seconds = '0;
    logic [31:0]    tick = '0;
    logic [23:0]    seq_time = '0;
    logic [7:0]     data_byte = '0;
    logic           link_running = 1'b0;
    logic           link_error = 1'b0;
    logic           event_overflow = 1'b0;
    logic [7:0]     late = '0;
    logic [7:0]     conflict = '0;
    logic [7:0]     overflow = '0;
    logic [8*9-1:0] entry_count = '0;
    logic           table_ack = 1'b0;
    logic [31:0]    table_rdata = '0;

    logic [31:0]    reg_rdata_ref;
    logic           reg_ack_ref;
    logic           reg_irq_ref;
    logic           run_ref;
    logic           event_overflow_clear_ref;
    logic [7:0]     late_clear_ref;
    logic [7:0]     conflict_clear_ref;
    logic [7:0]     overflow_clear_ref;
    logic           table_req_ref;
    logic           table_wr_ref;
    logic [9:0]     table_addr_ref;
    logic [31:0]    table_wdata_ref;
    logic           lookup_access_ref;
    logic [7:0]     channel_access_ref;

    logic [31:0]    reg_rdata_new;
    logic           reg_ack_new;
    logic           reg_irq_new;
    logic           run_new;
    logic           event_overflow_clear_new;
    logic [7:0]     late_clear_new;
    logic [7:0]     conflict_clear_new;
    logic [7:0]     overflow_clear_new;
    logic           table_req_new;
    logic           table_wr_new;
    logic [9:0]     table_addr_new;
    logic [31:0]    table_wdata_new;
    logic           lookup_access_new;
    logic [7:0]     channel_access_new;

    evr_reg_port_ref u_ref (
        .reg_clk              (reg_clk),
        .reg_rst_n            (reg_rst_n_reg),
        .ev_rst_n_reg         (ev_rst_n_reg),
        .reg_req              (reg_req),
        .reg_wr               (reg_wr),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata_ref),
        .reg_ack              (reg_ack_ref),
        .reg_irq              (reg_irq_ref),
        .ev_clk               (ev_clk),
        .ev_rst_n             (ev_rst_n_ev),
        .reg_rst_n_ev         (reg_rst_n_ev),
        .run                  (run_ref),
        .seconds              (seconds),
        .tick                 (tick),
        .seq_time             (seq_time),
        .data_byte            (data_byte),
        .link_running         (link_running),
        .link_error           (link_error),
        .event_overflow       (event_overflow),
        .event_overflow_clear (event_overflow_clear_ref),
        .late                 (late),
        .conflict             (conflict),
        .overflow             (overflow),
        .late_clear           (late_clear_ref),
        .conflict_clear       (conflict_clear_ref),
        .overflow_clear       (overflow_clear_ref),
        .entry_count          (entry_count),
        .table_req            (table_req_ref),
        .table_wr             (table_wr_ref),
        .table_addr           (table_addr_ref),
        .table_wdata          (table_wdata_ref),
        .table_ack            (table_ack),
        .table_rdata          (table_rdata),
        .lookup_access        (lookup_access_ref),
        .channel_access       (channel_access_ref)
    );

    evr_reg_port u_new (
        .reg_clk              (reg_clk),
        .reg_rst_n            (reg_rst_n_reg),
        .ev_rst_n_reg         (ev_rst_n_reg),
        .reg_req              (reg_req),
        .reg_wr               (reg_wr),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata_new),
        .reg_ack              (reg_ack_new),
        .reg_irq              (reg_irq_new),
        .ev_clk               (ev_clk),
        .ev_rst_n             (ev_rst_n_ev),
`ifdef CURRENT_SCAN_EN
        .scan_en              (scan_en),
`endif
        .reg_rst_n_ev         (reg_rst_n_ev),
        .run                  (run_new),
        .seconds              (seconds),
        .tick                 (tick),
        .seq_time             (seq_time),
        .data_byte            (data_byte),
        .link_running         (link_running),
        .link_error           (link_error),
        .event_overflow       (event_overflow),
        .event_overflow_clear (event_overflow_clear_new),
        .late                 (late),
        .conflict             (conflict),
        .overflow             (overflow),
        .late_clear           (late_clear_new),
        .conflict_clear       (conflict_clear_new),
        .overflow_clear       (overflow_clear_new),
        .entry_count          (entry_count),
        .table_req            (table_req_new),
        .table_wr             (table_wr_new),
        .table_addr           (table_addr_new),
        .table_wdata          (table_wdata_new),
        .table_ack            (table_ack),
        .table_rdata          (table_rdata),
        .lookup_access        (lookup_access_new),
        .channel_access       (channel_access_new)
    );

    // -------------------------------------------------------------------------
    // Host, four-phase handshake on reg_clk
    // -------------------------------------------------------------------------

    // The request rises with address and data, falls some cycles after the
    // acknowledge, and the next one waits for the acknowledge to fall.
    localparam int HOST_IDLE = 0;
    localparam int HOST_REQUEST = 1;
    localparam int HOST_RELEASE = 2;

    int host_state = HOST_IDLE;
    int host_wait = 0;
    int requests = 0;

    function automatic logic [15:0] random_address();
        case (random_below(10))
            0, 1, 2: return 16'(random_below(9));
            3:       return 16'h0003 + 16'(random_below(4));
            4, 5:    return 16'h0010 + 16'(random_below(8));
            6, 7, 8: return 16'h0100 + 16'(random_below(768));
            default: return 16'(random_word());
        endcase
    endfunction

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            host_state <= HOST_IDLE;
            host_wait  <= 2;
            reg_req    <= 1'b0;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_wait == 0) begin
                        reg_req    <= 1'b1;
                        reg_wr     <= random_chance(2);
                        reg_addr   <= random_address();
                        reg_wdata  <= random_chance(3) ? 32'hffff_ffff : random_word();
                        host_state <= HOST_REQUEST;
                        requests++;
                    end else begin
                        host_wait <= host_wait - 1;
                        reg_wr    <= random_chance(2);
                        reg_addr  <= 16'(random_word());
                        reg_wdata <= random_word();
                    end
                end
                HOST_REQUEST: begin
                    if (reg_ack_ref) begin
                        host_wait  <= random_below(3);
                        host_state <= HOST_RELEASE;
                    end
                end
                default: begin
                    if (host_wait != 0) begin
                        host_wait <= host_wait - 1;
                    end else begin
                        reg_req <= 1'b0;
                        if (!reg_req && !reg_ack_ref) begin
                            host_wait  <= random_chance(3) ? 0 : random_below(20);
                            host_state <= HOST_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // ev_clk side: counters, flags and the lookup's table port
    // -------------------------------------------------------------------------

    // Flags are set at random and cleared by the released port's pulses.
    // The table port acknowledges three cycles after the request, for one
    // cycle, as the lookup does.
    int table_wait = 0;

    always @(posedge ev_clk) begin
        tick     <= tick + 32'd1;
        seq_time <= seq_time + 24'd1;
        if (random_chance(500))
            seconds <= random_word();
        if (random_chance(20))
            data_byte <= 8'(random_word());
        if (random_chance(3000))
            link_running <= ~link_running;
        link_error <= random_chance(2000);

        late           <= (late & ~late_clear_ref) | (random_chance(50) ? 8'(1 << random_below(8)) : 8'h00);
        conflict       <= (conflict & ~conflict_clear_ref) | (random_chance(80) ? 8'(1 << random_below(8)) : 8'h00);
        overflow       <= (overflow & ~overflow_clear_ref) | (random_chance(200) ? 8'(1 << random_below(8)) : 8'h00);
        event_overflow <= (event_overflow & ~event_overflow_clear_ref) | random_chance(300);
        if (random_chance(30))
            entry_count[9*random_below(8) +: 9] <= 9'(random_below(259));

        table_rdata <= random_word();
    end

    always @(posedge ev_clk or negedge ev_rst_n_ev) begin
        if (!ev_rst_n_ev) begin
            table_wait = 0;
            table_ack <= 1'b0;
        end else begin
            table_ack <= 1'b0;
            if (table_req_ref && !table_ack) begin
                table_wait = table_wait + 1;
                if (table_wait == 3) begin
                    table_wait = 0;
                    table_ack <= 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    // reg_clk outputs at the middle of each reg_clk cycle, ev_clk outputs at
    // the middle of each ev_clk cycle
    int   acks = 0;
    int   table_accesses = 0;
    int   clear_pulses = 0;
    int   irq_rises = 0;
    int   tick_latches = 0;
    logic ack_seen = 1'b0;
    logic irq_seen = 1'b0;

    always @(negedge reg_clk) begin
        if (checking) begin
            compare("reg_rdata", reg_rdata_ref, reg_rdata_new);
            compare("reg_ack", reg_ack_ref, reg_ack_new);
            compare("reg_irq", reg_irq_ref, reg_irq_new);
        end
        acks     += int'(reg_ack_ref && !ack_seen);
        irq_rises += int'(reg_irq_ref && !irq_seen);
        ack_seen  = reg_ack_ref;
        irq_seen  = reg_irq_ref;
    end

    always @(negedge ev_clk) begin
        cycle++;
        if (ev_rst_n && reg_rst_n)
            checking = 1'b1;
        if (checking) begin
            compare("run", run_ref, run_new);
            compare("event_overflow_clear", event_overflow_clear_ref, event_overflow_clear_new);
            compare("late_clear", late_clear_ref, late_clear_new);
            compare("conflict_clear", conflict_clear_ref, conflict_clear_new);
            compare("overflow_clear", overflow_clear_ref, overflow_clear_new);
            compare("table_req", table_req_ref, table_req_new);
            compare_when(table_req_ref, "table_wr", table_wr_ref, table_wr_new);
            compare_when(table_req_ref, "table_addr", table_addr_ref, table_addr_new);
            compare_when(table_req_ref, "table_wdata", table_wdata_ref, table_wdata_new);
            compare("lookup_access", lookup_access_ref, lookup_access_new);
            compare("channel_access", channel_access_ref, channel_access_new);
        end

        table_accesses += int'(table_req_ref && table_ack);
        clear_pulses   += int'(event_overflow_clear_ref || late_clear_ref != 0
                               || conflict_clear_ref != 0 || overflow_clear_ref != 0);
        tick_latches   += int'(u_ref.seconds_read);

        if (cycle >= int'(cycles) || compare_limit()) begin
            report("evr_reg_port",
                   acks > 0 && table_accesses > 0 && clear_pulses > 0 && irq_rises > 0
                   && tick_latches > 0 && ev_resets > 0 && reg_resets > 0,
                   $sformatf("%0d requests, %0d acknowledges, %0d table accesses, %0d clear pulses, %0d interrupts, %0d seconds reads, %0d ev_rst_n and %0d reg_rst_n resets",
                             requests, acks, table_accesses, clear_pulses, irq_rises, tick_latches,
                             ev_resets, reg_resets));
            $finish;
        end
    end

endmodule
