// =============================================================================
// evr_reg_port_tb.sv
// Unit testbench of the register port
// =============================================================================

`timescale 1ns/1ps

module evr_reg_port_tb;

    localparam real EV_PERIOD  = 7.142;
    localparam real REG_PERIOD = 20.0;
    localparam real RESET_NS   = 400.0;
    localparam real SWEEP_STEP = 0.5;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic ev_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic ev_rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic ev_rst_n_ev;
    logic reg_rst_n_reg;
    logic ev_rst_n_reg;
    logic reg_rst_n_ev;
    int   errors = 0;

    always #(EV_PERIOD / 2.0) ev_clk = ~ev_clk;

    initial begin
        #3.3;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // Same reset structure as the top level
    evr_reset_sync u_ev_reset (
        .clk       (ev_clk),
        .rst_n     (ev_rst_n),
        .rst_n_out (ev_rst_n_ev)
    );

    evr_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .rst_n_out (reg_rst_n_reg)
    );

    evr_sync u_ev_reset_reg (
        .clk   (reg_clk),
        .rst_n (1'b1),
        .d     (ev_rst_n),
        .q     (ev_rst_n_reg)
    );

    evr_sync u_reg_reset_ev (
        .clk   (ev_clk),
        .rst_n (1'b1),
        .d     (reg_rst_n),
        .q     (reg_rst_n_ev)
    );

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic           reg_req = 1'b0;
    logic           reg_wr = 1'b0;
    logic [15:0]    reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic [31:0]    reg_rdata;
    logic           reg_ack;
    logic           reg_irq;
    logic           run;
    logic [31:0]    seconds = 32'h1234_5678;
    logic [31:0]    tick = '0;
    logic [23:0]    seq_time = '0;
    logic [7:0]     data_byte = 8'hA5;
    logic           link_running = 1'b1;
    logic           link_error = 1'b0;
    logic           event_overflow = 1'b0;
    logic           event_overflow_clear;
    logic [7:0]     late = '0;
    logic [7:0]     conflict = '0;
    logic [7:0]     overflow = '0;
    logic [7:0]     late_clear;
    logic [7:0]     conflict_clear;
    logic [7:0]     overflow_clear;
    logic [8*9-1:0] entry_count = '0;
    logic           table_req;
    logic           table_wr;
    logic [9:0]     table_addr;
    logic [31:0]    table_wdata;
    logic           table_ack = 1'b0;
    logic [31:0]    table_rdata = '0;
    logic           lookup_access;
    logic [7:0]     channel_access;

    evr_reg_port dut (
        .reg_clk              (reg_clk),
        .reg_rst_n            (reg_rst_n_reg),
        .ev_rst_n_reg         (ev_rst_n_reg),
        .reg_req              (reg_req),
        .reg_wr               (reg_wr),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .reg_ack              (reg_ack),
        .reg_irq              (reg_irq),
        .ev_clk               (ev_clk),
        .ev_rst_n             (ev_rst_n_ev),
        .scan_en              (1'b0),
        .reg_rst_n_ev         (reg_rst_n_ev),
        .run                  (run),
        .seconds              (seconds),
        .tick                 (tick),
        .seq_time             (seq_time),
        .data_byte            (data_byte),
        .link_running         (link_running),
        .link_error           (link_error),
        .event_overflow       (event_overflow),
        .event_overflow_clear (event_overflow_clear),
        .late                 (late),
        .conflict             (conflict),
        .overflow             (overflow),
        .late_clear           (late_clear),
        .conflict_clear       (conflict_clear),
        .overflow_clear       (overflow_clear),
        .entry_count          (entry_count),
        .table_req            (table_req),
        .table_wr             (table_wr),
        .table_addr           (table_addr),
        .table_wdata          (table_wdata),
        .table_ack            (table_ack),
        .table_rdata          (table_rdata),
        .lookup_access        (lookup_access),
        .channel_access       (channel_access)
    );

    // Done flag on each side, seen by the reg_rst_n sweep
    logic ev_side_done;
    logic reg_side_done;

    assign ev_side_done  = dut.done;
    assign reg_side_done = dut.done_reg;

    // -------------------------------------------------------------------------
    // ev_clk side models
    // -------------------------------------------------------------------------

    logic [31:0] table_memory [1024];
    int          table_wait = 0;
    int          clear_pulses = 0;
    int          channel_reads = 0;
    logic        any_clear;
    logic        any_clear_last = 1'b0;

    assign any_clear = event_overflow_clear | (|late_clear) | (|conflict_clear) | (|overflow_clear);

    always @(posedge ev_clk) begin
        tick     <= tick + 1;
        seq_time <= seq_time + 1;
    end

    // Sticky flags of the channels and the event FIFO, cleared by the pulses
    always @(posedge ev_clk) begin
        late           <= late & ~late_clear;
        conflict       <= conflict & ~conflict_clear;
        overflow       <= overflow & ~overflow_clear;
        event_overflow <= event_overflow & ~event_overflow_clear;
        any_clear_last <= any_clear;
        if (any_clear && !any_clear_last) begin
            clear_pulses++;
        end
        if (any_clear && any_clear_last) begin
            $display("ERROR: clear pulse longer than one cycle");
            errors++;
        end
        if (|channel_access) begin
            channel_reads++;
        end
    end

    // Table responder with the lookup's timing: acknowledge three cycles
    // after the request is seen, for one cycle.
    always @(posedge ev_clk or negedge ev_rst_n_ev) begin
        if (!ev_rst_n_ev) begin
            table_wait = 0;
            table_ack <= 1'b0;
        end else begin
            table_ack <= 1'b0;
            if (table_req && !table_ack) begin
                table_wait = table_wait + 1;
                if (table_wait == 3) begin
                    table_wait = 0;
                    table_ack   <= 1'b1;
                    table_rdata <= table_memory[table_addr];
                    if (table_wr) begin
                        table_memory[table_addr] = table_wdata;
                    end
                end
            end
            if (table_req && !lookup_access) begin
                $display("ERROR: table request without the lookup gate held");
                errors++;
            end
        end
    end

    // No acknowledge may rise while the ev_clk side is in reset. A transfer
    // that completed just before the reset may still be acknowledged within
    // the synchronizer latency of three reg_clk cycles.
    logic    reg_ack_last = 1'b0;
    realtime ev_reset_start = 0.0;

    always @(negedge ev_rst_n) begin
        ev_reset_start = $realtime;
    end

    always @(posedge reg_clk) begin
        reg_ack_last <= reg_ack;
        if (reg_ack && !reg_ack_last && !ev_rst_n && $realtime - ev_reset_start > 3.0 * REG_PERIOD) begin
            $display("ERROR: acknowledge during ev_clk reset");
            errors++;
        end
    end

    // Acknowledge count
    int ack_rises = 0;

    always @(posedge reg_ack) begin
        ack_rises++;
    end

    // -------------------------------------------------------------------------
    // Host
    // -------------------------------------------------------------------------

    // Inputs change 2 ns after the reg_clk edge, well inside their budget
    task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
        @(posedge reg_clk);
        #2;
        reg_req   = 1'b1;
        reg_wr    = write;
        reg_addr  = addr;
        reg_wdata = data;
        do begin
            @(posedge reg_clk);
        end while (!reg_ack);
        rdata = reg_rdata;
        #2;
        reg_req   = 1'b0;
        reg_wr    = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        do begin
            @(posedge reg_clk);
        end while (reg_ack);
    endtask

    task automatic write_reg(logic [15:0] addr, logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, addr, data, unused);
    endtask

    task automatic expect_reg(string label, logic [15:0] addr, logic [31:0] want);
        logic [31:0] value;
        access(1'b0, addr, 32'h0, value);
        if (value !== want) begin
            $display("ERROR %s: address %h reads %h, expected %h", label, addr, value, want);
            errors++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    task automatic register_map();
        logic [31:0] value;
        logic [31:0] tick_before;
        logic [31:0] tick_after;

        expect_reg("ID", 16'h0000, 32'h5345_5652);
        expect_reg("CONTROL reset", 16'h0001, 32'h0);
        write_reg(16'h0001, 32'hFFFF_FFFF);
        expect_reg("CONTROL", 16'h0001, 32'h1);
        if (run !== 1'b1) begin
            $display("ERROR: run not set");
            errors++;
        end
        write_reg(16'h0004, 32'hFFFF_FFFF);
        expect_reg("IRQ_ENABLE", 16'h0004, 32'hFFFF_FF03);
        write_reg(16'h0004, 32'h0);

        entry_count[9*3 +: 9] = 9'd258;
        entry_count[9*6 +: 9] = 9'd1;
        expect_reg("STATUS", 16'h0002, 32'h0000_4801);
        expect_reg("CH_STATUS 3", 16'h0013, 32'd258);
        expect_reg("CH_STATUS 6", 16'h0016, 32'd1);
        expect_reg("CH_STATUS 0", 16'h0010, 32'd0);
        if (channel_reads == 0) begin
            $display("ERROR: no channel access on CH_STATUS reads");
            errors++;
        end
        expect_reg("DATA_BYTE", 16'h0008, 32'hA5);
        expect_reg("SECONDS", 16'h0005, 32'h1234_5678);

        // SEQ_TIME and TICK move, so only a window can be checked
        tick_before = tick;
        access(1'b0, 16'h0005, 32'h0, value);
        tick_after = tick;
        access(1'b0, 16'h0006, 32'h0, value);
        if (value < tick_before || value > tick_after) begin
            $display("ERROR TICK: %0d outside %0d to %0d", value, tick_before, tick_after);
            errors++;
        end
        tick_before = {8'h0, seq_time};
        access(1'b0, 16'h0007, 32'h0, value);
        if (value < tick_before || value > tick_before + 32) begin
            $display("ERROR SEQ_TIME: %0d, request at %0d", value, tick_before);
            errors++;
        end

        // Unmapped addresses read 0 and ignore writes
        write_reg(16'h0009, 32'hFFFF_FFFF);
        expect_reg("unmapped 0009", 16'h0009, 32'h0);
        expect_reg("unmapped 0018", 16'h0018, 32'h0);
        expect_reg("unmapped 0400", 16'h0400, 32'h0);
        expect_reg("unmapped 8100", 16'h8100, 32'h0);
        write_reg(16'h0000, 32'h0);
        expect_reg("ID after write", 16'h0000, 32'h5345_5652);
        $display("register map: errors so far %0d", errors);
    endtask

    task automatic flags_and_irq();
        int pulses;

        @(posedge ev_clk);
        late[2]        <= 1'b1;
        conflict[5]    <= 1'b1;
        overflow[7]    <= 1'b1;
        event_overflow <= 1'b1;
        link_error     <= 1'b1;
        @(posedge ev_clk);
        link_error <= 1'b0;
        expect_reg("FLAGS set", 16'h0003, 32'h8020_0403);
        if (reg_irq !== 1'b0) begin
            $display("ERROR: interrupt without enable");
            errors++;
        end

        write_reg(16'h0004, 32'h0000_0400);
        repeat (6) @(posedge reg_clk);
        if (reg_irq !== 1'b1) begin
            $display("ERROR: LATE[2] interrupt not raised");
            errors++;
        end

        pulses = clear_pulses;
        write_reg(16'h0003, 32'h0000_0402);
        expect_reg("FLAGS after clear", 16'h0003, 32'h8020_0001);
        if (clear_pulses != pulses + 1) begin
            $display("ERROR: %0d clear pulses for one write", clear_pulses - pulses);
            errors++;
        end
        repeat (6) @(posedge reg_clk);
        if (reg_irq !== 1'b0) begin
            $display("ERROR: interrupt still raised after clear");
            errors++;
        end
        write_reg(16'h0003, 32'hFFFF_FFFF);
        expect_reg("FLAGS all clear", 16'h0003, 32'h0);
        write_reg(16'h0004, 32'h0);
        $display("flags and interrupt: errors so far %0d", errors);
    endtask

    task automatic tables();
        logic [31:0] value;
        for (int i = 0; i < 32; i++) begin
            write_reg(16'h0100 + 16'(i * 7), 32'h0000_1000 + i);
            write_reg(16'h0200 + 16'(i * 13), 32'hC0DE_0000 + i);
        end
        for (int i = 0; i < 32; i++) begin
            expect_reg("MAP", 16'h0100 + 16'(i * 7), 32'h0000_1000 + i);
            expect_reg("ACTION", 16'h0200 + 16'(i * 13), 32'hC0DE_0000 + i);
        end
        $display("table access: errors so far %0d", errors);
    endtask

    // A transfer cut by a reset is abandoned or completed; either way the
    // next one, started in the first cycle after the reset, must be exact.
    task automatic reset_in_transfer(string label, bit reset_reg, bit reset_ev, int steps);
        logic [31:0] value;
        logic [31:0] pattern;
        bit          written;
        for (int step = 0; step < steps; step++) begin
            pattern = 32'h0000_0100 << (step % 24) | 32'h3;
            fork
                begin
                    @(posedge reg_clk);
                    #2;
                    reg_req   = 1'b1;
                    reg_wr    = 1'b1;
                    reg_addr  = 16'h0004;
                    reg_wdata = pattern;
                end
                begin
                    @(posedge reg_clk);
                    #(2.0 + step * 1.7);
                    written = dut.done | dut.reg_ack;
                    if (reset_reg) begin
                        reg_rst_n = 1'b0;
                    end
                    if (reset_ev) begin
                        ev_rst_n = 1'b0;
                    end
                end
            join
            #(RESET_NS);
            if (reset_reg) begin
                reg_req = 1'b0;
            end
            reg_rst_n = 1'b1;
            ev_rst_n  = 1'b1;

            if (reset_reg) begin
                // Abandoned: the host starts again once the port is out of reset
                while (!reg_rst_n_reg) begin
                    @(posedge reg_clk);
                end
                #2;
            end else begin
                // Held: the transfer completes after the ev_clk side restarts
                do begin
                    @(posedge reg_clk);
                end while (!reg_ack);
                #2;
                reg_req = 1'b0;
                do begin
                    @(posedge reg_clk);
                end while (reg_ack);
                value = 32'h0;
                access(1'b0, 16'h0004, 32'h0, value);
                // A write that completed before the reset is cleared by it
                if (value !== pattern && !(written && value === 32'h0)) begin
                    $display("ERROR %s step %0d: held write lost, IRQ_ENABLE %h", label, step, value);
                    errors++;
                end
            end
            reg_req = 1'b0;
            expect_reg(label, 16'h0000, 32'h5345_5652);
            write_reg(16'h0001, 32'(step % 2));
            expect_reg(label, 16'h0001, 32'(step % 2));
            write_reg(16'h0200 + 16'(step), 32'hFACE_0000 + step);
            expect_reg(label, 16'h0200 + 16'(step), 32'hFACE_0000 + step);
            write_reg(16'h0004, 32'h0);
        end
        $display("%s: %0d reset points, errors so far %0d", label, steps, errors);
    endtask

    // reg_rst_n swept in fine steps over the ev_clk cycles around the start
    // of one access. Offsets count from edge E-1, the first ev_clk edge that
    // samples the request, so the access starts in cycle E0 and its done
    // flag rises at E2, or at E5 for a table access.
    task automatic reset_near_done(string label, bit write, logic [15:0] addr,
                                   logic [15:0] next_addr, logic [31:0] next_value,
                                   logic [31:0] mask);
        bit          table_access;
        int          done_edge;
        int          cycles;
        int          points;
        real         offset;
        real         assert_time;
        real         nearest;
        bit          done_at_reset;
        int          rise_edge;
        int          ack_edge;
        int          high_after;
        int          passed;
        int          cycle;
        int          acks;
        int          rose_count;
        int          stayed_count;
        int          window_count;
        int          longest;
        int          rose_in [8];
        int          stayed_in [8];
        int          points_in [8];
        string       by_cycle;
        logic [31:0] sweep_data;
        logic [31:0] next_data;

        table_access = addr[15:10] == 6'd0 && (addr[9] || addr[8]);
        done_edge    = table_access ? 5 : 2;
        cycles       = done_edge + 3;
        points       = int'($floor(cycles * EV_PERIOD / SWEEP_STEP));
        nearest      = EV_PERIOD;
        rose_count   = 0;
        stayed_count = 0;
        window_count = 0;
        longest      = 0;
        for (int c = 0; c < 8; c++) begin
            rose_in[c]   = 0;
            stayed_in[c] = 0;
            points_in[c] = 0;
        end

        for (int point = 0; point < points; point++) begin
            offset     = SWEEP_STEP * (point + 0.5);
            sweep_data = 32'hC3C3_0001 | (32'(point) << 8);
            next_data  = 32'h3C3C_0002 | (32'(point) << 8);
            rise_edge  = -1;
            ack_edge   = -1;
            high_after = 0;
            passed     = 0;

            // Access and reset
            fork
                begin
                    @(posedge reg_clk);
                    #2;
                    reg_req   = 1'b1;
                    reg_wr    = write;
                    reg_addr  = addr;
                    reg_wdata = sweep_data;
                end
                begin
                    @(posedge reg_clk);
                    @(posedge reg_clk);
                    @(posedge ev_clk);
                    fork
                        begin
                            #(offset);
                            reg_rst_n     = 1'b0;
                            reg_req       = 1'b0;
                            assert_time   = $realtime;
                            done_at_reset = ev_side_done;
                            acks          = ack_rises;
                        end
                        for (int edge_index = -1; edge_index < 15; edge_index++) begin
                            @(negedge ev_clk);
                            if (ev_side_done && rise_edge < 0) begin
                                rise_edge = edge_index;
                            end
                            if (table_ack && ack_edge < 0) begin
                                ack_edge = edge_index;
                            end
                            if (ev_side_done && (edge_index + 1.5) * EV_PERIOD > offset) begin
                                high_after++;
                            end
                            if (reg_side_done && !reg_rst_n) begin
                                passed++;
                            end
                        end
                    join
                end
            join

            // Done flag against the reset cycle
            cycle = int'($floor(offset / EV_PERIOD)) - 1;
            points_in[cycle + 1]++;
            if (rise_edge >= 0 && rise_edge != done_edge) begin
                $display("ERROR %s: offset %.2f ns, done flag rose at E%0d, expected E%0d",
                         label, offset, rise_edge, done_edge);
                errors++;
            end
            if (ack_edge != (table_access ? done_edge - 1 : -1)) begin
                $display("ERROR %s: offset %.2f ns, table acknowledge at E%0d", label, offset, ack_edge);
                errors++;
            end
            if (done_at_reset) begin
                stayed_count++;
                stayed_in[cycle + 1]++;
            end else if (high_after > 0) begin
                rose_count++;
                rose_in[cycle + 1]++;
                if (cycle == done_edge - 2) begin
                    window_count++;
                    if ((cycle + 2) * EV_PERIOD - offset < nearest) begin
                        nearest = (cycle + 2) * EV_PERIOD - offset;
                    end
                end
            end
            if (passed > 0) begin
                $display("ERROR %s: offset %.2f ns, done flag through its synchronizer during reg_rst_n",
                         label, offset);
                errors++;
            end
            if (high_after > longest) begin
                longest = high_after;
            end

            #(assert_time + RESET_NS - $realtime);
            if (ev_side_done) begin
                $display("ERROR %s: offset %.2f ns, done flag high at the end of reg_rst_n", label, offset);
                errors++;
            end
            reg_rst_n = 1'b1;

            // First access after the reset, then no stray acknowledge
            if (ack_rises != acks) begin
                $display("ERROR %s: offset %.2f ns, acknowledge without a request", label, offset);
                errors++;
            end
            if (write) begin
                write_reg(addr, next_data);
                expect_reg(label, addr, next_data & mask);
            end else begin
                expect_reg(label, next_addr, next_value);
            end
            repeat (4) @(posedge reg_clk);
            if (ack_rises != acks + (write ? 2 : 1)) begin
                $display("ERROR %s: offset %.2f ns, %0d acknowledges for %0d requests after the reset",
                         label, offset, ack_rises - acks, write ? 2 : 1);
                errors++;
            end
        end

        // Summary
        if (window_count == 0) begin
            $display("ERROR %s: no point raised the done flag after a reset in cycle E%0d",
                     label, done_edge - 2);
            errors++;
        end
        expect_reg(label, next_addr, next_value);
        by_cycle = "";
        for (int c = 0; c < cycles; c++) begin
            by_cycle = {by_cycle, $sformatf(" E%0d %0d/%0d/%0d", c - 1, rose_in[c], stayed_in[c], points_in[c])};
        end
        $display("%s: rose/stayed/points by reset cycle%s", label, by_cycle);
        $display("%s: done rose after reg_rst_n at %0d of %0d points, stayed high at %0d, high up to %0d cycles",
                 label, rose_count, points, stayed_count, longest);
        $display("%s: rose at %0d points in cycle E%0d, nearest %.2f ns before E%0d, errors so far %0d",
                 label, window_count, done_edge - 2, nearest, done_edge - 1, errors);
    endtask

    initial begin
        #1;
        ev_rst_n  = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_NS);
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);

        register_map();
        flags_and_irq();
        tables();
        reset_in_transfer("reg_rst_n in transfer", 1'b1, 1'b0, 60);
        reset_in_transfer("ev_rst_n in transfer", 1'b0, 1'b1, 60);
        reset_in_transfer("both resets in transfer", 1'b1, 1'b1, 60);

        write_reg(16'h0381, 32'h7E00_0381);
        write_reg(16'h0390, 32'h7E00_0390);
        write_reg(16'h0391, 32'h7E00_0391);
        reset_near_done("reg_rst_n near done, register read", 1'b0, 16'h0000, 16'h0005, 32'h1234_5678, '1);
        reset_near_done("reg_rst_n near done, register write", 1'b1, 16'h0004, 16'h0000, 32'h5345_5652, 32'hFFFF_FF03);
        reset_near_done("reg_rst_n near done, table read", 1'b0, 16'h0390, 16'h0391, 32'h7E00_0391, '1);
        reset_near_done("reg_rst_n near done, table write", 1'b1, 16'h0380, 16'h0381, 32'h7E00_0381, '1);
        write_reg(16'h0004, 32'h0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL, watchdog");
        $finish;
    end

endmodule
