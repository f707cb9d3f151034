// =============================================================================
// sora_evr_tb.sv
// Self-checking top-level testbench of the sequencer
// =============================================================================

`timescale 1ns/1ps

module sora_evr_tb;

    import evr_model_pkg::*;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    localparam realtime     REG_PERIOD        = 20.0;
    localparam realtime     SCAN_PERIOD       = 40.0;
    localparam realtime     RX_RESET_MIN      = 150.0;
    localparam realtime     EV_RESET_MIN      = 400.0;
    localparam realtime     REG_RESET_MIN     = 400.0;
    localparam realtime     WATCHDOG          = 1000000.0;

    localparam int          ACK_TIMEOUT       = 300;
    localparam int          LATENCY_LOW       = 7;
    localparam int          CALIBRATION_DELAY = 40;
    localparam int          CALIBRATION_WIDTH = 3;

    localparam logic [7:0]  CODE_SHIFT_0      = 8'h70;
    localparam logic [7:0]  CODE_SHIFT_1      = 8'h71;
    localparam logic [7:0]  CODE_SECONDS      = 8'h7D;
    localparam logic [7:0]  CODE_CALIBRATION  = 8'hC0;
    localparam logic [17:0] IDLE_WORD         = {2'b11, 8'hBC, 8'hBC};

    localparam int          LINK_MUST         = 0;
    localparam int          LINK_OPTIONAL     = 1;
    localparam int          LINK_DROPPED      = 2;

    string   test_name;
    realtime period;
    realtime rx_phase;
    int      seed;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic        rx_clk;
    logic        ev_clk;
    logic        reg_clk;
    logic        scan_clk;
    logic        scan_mode;
    logic        scan_en;
    logic        rx_rst_n;
    logic        ev_rst_n;
    logic        reg_rst_n;
    logic [15:0] link_data;
    logic [1:0]  link_k;
    logic [13:0] scan_out;
    logic [7:0]  pulse_out;
    logic        reg_req;
    logic        reg_wr;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_irq;

    sora_evr dut (
        .rx_clk    (rx_clk),
        .link_data (link_data),
        .link_k    (link_k),
        .ev_clk    (ev_clk),
        .scan_clk  (scan_clk),
        .rx_rst_n  (rx_rst_n),
        .ev_rst_n  (ev_rst_n),
        .reg_rst_n (reg_rst_n),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (14'h0000),
        .scan_out  (scan_out),
        .pulse_out (pulse_out),
        .reg_clk   (reg_clk),
        .reg_req   (reg_req),
        .reg_wr    (reg_wr),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .reg_irq   (reg_irq)
    );

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    evr_model model;

    int       errors;
    longint   cycle;
    bit [7:0] observed [$];
    longint   judge_from;
    longint   ignore_low [$];
    longint   ignore_high [$];

    int       latency;
    int       latency_low;
    int       latency_high;
    bit       latency_moved;
    bit       run_enabled;
    int       link_mode;
    bit       settings_ready;
    bit       calibration_pending;
    longint   calibration_arrival;
    logic [7:0] last_data_byte;

    longint   request_cycle;
    longint   time_base;

    longint   flag_read_cycle [$];
    logic [31:0] flag_read_value [$];

    typedef struct {
        logic [17:0] word;
        longint      not_before;
        bit          calibration;
    } link_item_t;

    link_item_t link_queue [$];

    // Outcome of the optional groups, from the final check
    int groups_present;
    int groups_absent;
    bit expect_dropped;
    bit dump_enabled;
    bit scan_clock_on;

    // -------------------------------------------------------------------------
    // Reports
    // -------------------------------------------------------------------------

    function automatic void fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function automatic void note(string text);
        $display("NOTE  %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial begin
        ev_clk = 1'b0;
        wait (settings_ready);
        forever #(period / 2.0) ev_clk = ~ev_clk;
    end

    initial begin
        rx_clk = 1'b0;
        wait (settings_ready);
        #(rx_phase * period);
        forever #(period / 2.0) rx_clk = ~rx_clk;
    end

    initial begin
        reg_clk = 1'b0;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        scan_clk = 1'b0;
        forever begin
            wait (scan_clock_on);
            #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
        end
    end

    initial begin
        #(WATCHDOG);
        $display("ERROR watchdog expired at %0t ns", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

    // -------------------------------------------------------------------------
    // Pulse capture
    // -------------------------------------------------------------------------

    // Outputs are sampled in mid-cycle. Sample n is taken after n rising
    // edges of ev_clk, and cycle counts the samples taken.
    always @(negedge ev_clk) begin
        observed.push_back(pulse_out);
        cycle = observed.size();
    end

    // The elastic buffer restarts with a new pointer phase after these
    always @(negedge rx_rst_n or negedge ev_rst_n)
        if (judge_from < (64'd1 << 40))
            latency_moved = 1'b1;

    always @(rx_rst_n or ev_rst_n or reg_rst_n)
        if (dump_enabled)
            $display("RESET cycle %0d rx_rst_n %b ev_rst_n %b reg_rst_n %b", cycle, rx_rst_n,
                     ev_rst_n, reg_rst_n);

    // -------------------------------------------------------------------------
    // Link driver
    // -------------------------------------------------------------------------

    function automatic bit is_event(logic [17:0] word);
        return (word[17] == 1'b0) && (word[15:8] != 8'h00);
    endfunction

    always @(negedge rx_clk) begin
        link_item_t item;
        int         group;
        if (link_queue.size() > 0 && cycle >= link_queue[0].not_before) begin
            item = link_queue.pop_front();
            {link_k, link_data} = item.word;
            if (item.word[16] == 1'b0)
                last_data_byte = item.word[7:0];
            if (item.calibration) begin
                calibration_arrival = cycle;
                calibration_pending = 1'b1;
            end else if (dump_enabled && is_event(item.word) && link_mode == LINK_DROPPED) begin
                $display("EVENT code 0x%02h arrival %0d dropped", item.word[15:8], cycle + latency);
            end else if (is_event(item.word) && run_enabled && link_mode != LINK_DROPPED) begin
                if (link_mode == LINK_OPTIONAL)
                    group = model.new_group();
                else
                    group = 0;
                model.event_in(item.word[15:8], cycle + latency, group,
                               (link_mode == LINK_OPTIONAL) ? 1 : 0);
                if (dump_enabled)
                    $display("EVENT code 0x%02h arrival %0d group %0d", item.word[15:8],
                             cycle + latency, group);
            end
        end else begin
            {link_k, link_data} = IDLE_WORD;
        end
    end

    task automatic send_word(logic [17:0] word, longint not_before = 0);
        link_item_t item;
        item.word        = word;
        item.not_before  = not_before;
        item.calibration = 1'b0;
        link_queue.push_back(item);
    endtask

    task automatic send_event(logic [7:0] code, logic [7:0] data = 8'h00,
                              longint not_before = 0);
        send_word({2'b00, code, data}, not_before);
    endtask

    task automatic link_drain();
        while (link_queue.size() > 0)
            @(negedge rx_clk);
        repeat (2) @(negedge rx_clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge ev_clk);
    endtask

    task automatic wait_until(longint target);
        while (cycle < target)
            @(negedge ev_clk);
    endtask

    // -------------------------------------------------------------------------
    // Register port host
    // -------------------------------------------------------------------------

    // A chained transfer raises its request in the cycle in which the
    // previous acknowledge was seen low, so it must follow another transfer
    // directly. The request is held for hold cycles after the acknowledge.
    task automatic reg_access(input bit write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] rdata,
                              output bit done, input bit chained = 1'b0,
                              input int hold = 0);
        int count;
        done  = 1'b0;
        rdata = '0;
        if (!chained)
            @(negedge reg_clk);
        if (reg_rst_n !== 1'b1)
            return;
        reg_wr    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;

        request_cycle = cycle;

        count = 0;
        while (reg_ack !== 1'b1) begin
            @(negedge reg_clk);
            if (reg_rst_n !== 1'b1) begin
                reg_req = 1'b0;
                return;
            end
            count++;
            if (count > ACK_TIMEOUT) begin
                fail($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read",
                               address));
                reg_req = 1'b0;
                return;
            end
        end
        rdata = reg_rdata;

        for (int extra = 0; extra < hold; extra++) begin
            @(negedge reg_clk);
            if (reg_rst_n !== 1'b1) begin
                reg_req = 1'b0;
                return;
            end
            if (reg_ack !== 1'b1)
                fail($sformatf("acknowledge of 0x%04h fell while reg_req was high", address));
        end
        reg_req = 1'b0;

        count = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge reg_clk);
            if (reg_rst_n !== 1'b1)
                return;
            count++;
            if (count > ACK_TIMEOUT) begin
                fail($sformatf("acknowledge of 0x%04h never falls", address));
                return;
            end
        end
        done = 1'b1;
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit          done;
        reg_access(1'b1, address, data, unused, done);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        bit done;
        reg_access(1'b0, address, '0, data, done);
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] value,
                              logic [31:0] mask, string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, value, mask));
    endtask

    // Sequencer time of an action that rises in a given cycle, which is
    // cycle - time_base. The ev_clk side samples SEQ_TIME about five cycles
    // after the request rises, give or take a few, and a pulse rises two
    // cycles after the sequencer time reaches its action time.
    task automatic measure_time_base();
        logic [31:0] data;
        reg_read(ADDR_SEQ_TIME, data);
        time_base = request_cycle + 5 + 2 - longint'(data[23:0]);
    endtask

    task automatic set_run(bit enable);
        if (!enable)
            run_enabled = 1'b0;
        reg_write(ADDR_CONTROL, {31'h0, enable});
        wait_cycles(4);
        run_enabled = enable;
    endtask

    // -------------------------------------------------------------------------
    // Register port monitor
    // -------------------------------------------------------------------------

    bit          read_check_on;
    bit          transfer_write;
    logic [15:0] transfer_address;
    string       transfer_kind;
    bit          read_ack_seen;
    logic [31:0] read_ack_data;

    // reg_rdata is 0 in every cycle except from the rise of a read's reg_ack
    // to its fall, and holds one value over that acknowledge. It is sampled
    // in mid-cycle of the clock that runs the port, scan_clk in scan mode,
    // from the first reg_rst_n on.
    function automatic void check_read_data();
        if (!read_check_on)
            return;
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
            fail("reg_ack unknown after reset");
        if (reg_ack === 1'b1 && !transfer_write) begin
            if (!read_ack_seen)
                read_ack_data = reg_rdata;
            else if (reg_rdata !== read_ack_data)
                fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h in the acknowledge of a read of 0x%04h",
                               read_ack_data, reg_rdata, transfer_address));
        end else if (reg_rdata !== 32'h0 && transfer_write) begin
            fail($sformatf("reg_rdata 0x%08h with reg_ack %b, last transfer a write of 0x%04h",
                           reg_rdata, reg_ack, transfer_address));
        end else if (reg_rdata !== 32'h0) begin
            fail($sformatf("reg_rdata 0x%08h with reg_ack %b, last transfer a read of 0x%04h",
                           reg_rdata, reg_ack, transfer_address));
        end
        read_ack_seen = reg_ack === 1'b1 && !transfer_write;
    endfunction

    always @(negedge reg_rst_n)
        read_check_on = 1'b1;

    always @(negedge reg_clk)
        if (scan_mode !== 1'b1)
            check_read_data();

    always @(negedge scan_clk)
        if (scan_mode === 1'b1)
            check_read_data();

    // Phase latencies count rising reg_clk edges after the first event, up
    // to and including the edge of the second. Transfers that start within
    // PORT_SETTLE edges of an ev_rst_n or reg_rst_n, or of scan mode, are
    // left out.
    localparam int PORT_SETTLE = 16;

    longint reg_edge;
    longint disturbed_edge;
    longint req_rise_edge;
    longint req_fall_edge;
    longint ack_rise_edge;
    longint irq_rise_edge;
    longint irq_fall_edge;

    int     phase_min [string];
    int     phase_max [string];
    int     phase_count [string];

    function automatic void record_phase(string name, longint value);
        if (!phase_count.exists(name)) begin
            phase_min[name]   = int'(value);
            phase_max[name]   = int'(value);
            phase_count[name] = 0;
        end
        if (value < phase_min[name])
            phase_min[name] = int'(value);
        if (value > phase_max[name])
            phase_max[name] = int'(value);
        phase_count[name]++;
    endfunction

    function automatic bit port_settled();
        return disturbed_edge + PORT_SETTLE < req_rise_edge;
    endfunction

    always @(posedge reg_clk) begin
        reg_edge++;
        if (ev_rst_n !== 1'b1 || reg_rst_n !== 1'b1 || scan_mode !== 1'b0)
            disturbed_edge = reg_edge;
    end

    always @(negedge ev_rst_n or negedge reg_rst_n or posedge scan_mode)
        disturbed_edge = reg_edge + 1;

    always @(posedge reg_req) begin
        req_rise_edge    = reg_edge;
        transfer_write   = reg_wr;
        transfer_address = reg_addr;
        if (reg_addr[15:10] != 6'd0 || reg_addr[9:8] == 2'b00)
            transfer_kind = "register";
        else if (reg_addr[9])
            transfer_kind = "action";
        else
            transfer_kind = "map";
    end

    always @(negedge reg_req)
        req_fall_edge = reg_edge;

    always @(posedge reg_ack) begin
        ack_rise_edge = reg_edge;
        if (port_settled() && transfer_write)
            record_phase({"req_to_ack.", transfer_kind, "_write"}, reg_edge - req_rise_edge);
        else if (port_settled())
            record_phase({"req_to_ack.", transfer_kind, "_read"}, reg_edge - req_rise_edge);
    end

    always @(negedge reg_ack)
        if (port_settled() && reg_req === 1'b0 && req_fall_edge >= ack_rise_edge)
            record_phase("req_fall_to_ack_fall", reg_edge - req_fall_edge);

    always @(posedge reg_irq)
        irq_rise_edge = reg_edge;

    always @(negedge reg_irq)
        irq_fall_edge = reg_edge;

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------

    task automatic write_map(int code, int count, int start);
        reg_write(ADDR_MAP + 16'(code), {16'h0, 8'(count), 8'(start)});
        model.write_map(code, {8'(count), 8'(start)});
    endtask

    task automatic write_action(int word, int half, logic [31:0] value);
        reg_write(ADDR_ACTION + 16'(2 * word + half), value);
        model.write_action(word, half, value);
    endtask

    // One code with a single action, on its own action-list word
    task automatic write_single(int code, int word, int channel, int width, int delay);
        write_action(word, 0, make_action(1'b1, channel, width, delay));
        write_map(code, 1, word);
    endtask

    // Calibration codes, one for each channel, and the special codes
    task automatic write_common_tables();
        for (int k = 0; k < 8; k++)
            write_single(CODE_CALIBRATION + k, 8'hF0 + k, k, CALIBRATION_WIDTH,
                         CALIBRATION_DELAY);
        write_map(CODE_SHIFT_0, 0, 0);
        write_map(CODE_SHIFT_1, 0, 0);
        write_map(CODE_SECONDS, 0, 0);
    endtask

    // -------------------------------------------------------------------------
    // Flags
    // -------------------------------------------------------------------------

    task automatic check_flags(string where, bit clear = 1'b1);
        logic [31:0] data;
        logic [31:0] must;
        logic [31:0] may;
        reg_read(ADDR_FLAGS, data);
        if (dump_enabled)
            $display("FLAGS %s 0x%08h", where, data);
        flag_read_cycle.push_back(cycle);
        flag_read_value.push_back(data);
        must = model.flags_set;
        may  = model.flags_set | model.flags_maybe;
        if ((data & must) !== must || (data & ~may) !== 32'h0)
            fail($sformatf("%s: FLAGS 0x%08h, expected 0x%08h with 0x%08h free", where,
                           data, must, model.flags_maybe & ~must));
        if (clear) begin
            reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
            model.clear_flags(32'hFFFF_FFFF);
        end
    endtask

    // -------------------------------------------------------------------------
    // Latency calibration
    // -------------------------------------------------------------------------

    // The pulse of an action rises delay + L cycles after its event word is
    // driven. L is measured on a calibration action and must be LATENCY_LOW
    // or one more, the rx_clk phase and the elastic buffer restart choosing.
    task automatic calibrate(int channel = 0);
        link_item_t item;
        longint     rise;
        int         value;
        link_drain();
        calibration_pending = 1'b0;
        item.word        = {2'b00, 8'(CODE_CALIBRATION + channel), 8'h00};
        item.not_before  = 0;
        item.calibration = 1'b1;
        link_queue.push_back(item);
        wait (calibration_pending);
        rise = -1;
        for (int count = 0; count < CALIBRATION_DELAY + 80 && rise < 0; count++) begin
            @(negedge ev_clk);
            if (cycle > calibration_arrival + CALIBRATION_DELAY + 2
                && observed[cycle - 1][channel] && !observed[cycle - 2][channel])
                rise = cycle - 1;
        end
        if (rise < 0) begin
            fail($sformatf("calibration pulse on channel %0d never rose", channel));
            return;
        end
        value = int'(rise - calibration_arrival - CALIBRATION_DELAY);
        if (latency_low == 0 || value < latency_low)
            latency_low = value;
        if (value > latency_high)
            latency_high = value;
        if (value < LATENCY_LOW || value > LATENCY_LOW + 1 || latency_high - latency_low > 1)
            fail($sformatf("event-to-pulse latency %0d, allowed %0d or %0d, earlier %0d..%0d",
                           value, LATENCY_LOW, LATENCY_LOW + 1, latency_low, latency_high));

        // Before any reset in the run, only coincident edges may add the cycle
        if (!latency_moved && rx_phase >= 0.05 && rx_phase <= 0.99 && value != LATENCY_LOW)
            fail($sformatf("event-to-pulse latency %0d at rx_clk phase %0.2f, expected %0d",
                           value, rx_phase, LATENCY_LOW));
        latency = value;
        if (run_enabled)
            model.event_in(CODE_CALIBRATION + channel, calibration_arrival + latency, 0, 0);
        note($sformatf("event-to-pulse latency L = %0d cycles", latency));
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Start from the state the simulator gives, with all three resets
    // asserted for exactly their minimum lengths.
    task automatic startup();
        rx_rst_n  = 1'b1;
        ev_rst_n  = 1'b1;
        reg_rst_n = 1'b1;
        #1;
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
                #(REG_RESET_MIN);
                reg_rst_n = 1'b1;
            end
        join
        judge_from = cycle + 2;
        wait_cycles(8);
    endtask

    function automatic void ignore(longint low, longint high);
        ignore_low.push_back(low);
        ignore_high.push_back(high);
    endfunction

    // ev_clk reset: pulses stop, pending actions are lost, registers clear
    task automatic pulse_ev_reset(realtime length = EV_RESET_MIN);
        run_enabled = 1'b0;
        link_mode   = LINK_DROPPED;
        ev_rst_n    = 1'b0;
        model.ev_reset(cycle);
        ignore(cycle - 2, cycle + 2);
        #(length);
        ev_rst_n = 1'b1;
        model.allow_flags(32'(1) << FLAG_LINK_ERROR);
    endtask

    task automatic pulse_reg_reset(realtime length = REG_RESET_MIN);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
    endtask

    // Back in service after an ev_clk or link reset
    task automatic restart(int channel = 0);
        link_drain();
        wait_cycles(20);
        link_mode = LINK_MUST;
        set_run(1'b1);
        calibrate(channel);
    endtask

    // -------------------------------------------------------------------------
    // Register checks
    // -------------------------------------------------------------------------

    task automatic check_idle_registers(string where);
        logic [31:0] data;
        reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_FF01, {where, " STATUS"});
        for (int k = 0; k < 8; k++)
            reg_expect(ADDR_CH_STATUS + 16'(k), 32'h0, 32'h1FF, {where, " CH_STATUS"});
    endtask

    task automatic wait_quiet(longint margin = 40);
        longint last;
        link_drain();
        last = 0;
        foreach (model.fires[i])
            if (!model.fires[i].removed && model.fires[i].start + model.fires[i].width > last)
                last = model.fires[i].start + model.fires[i].width;
        wait_until(last + margin);
    endtask

    // -------------------------------------------------------------------------
    // Final comparison
    // -------------------------------------------------------------------------

    // A cluster is an optional event group, or a run of entries on near
    // ticks that may slip. Each is settled in time order against the
    // outputs, over the cycles in which its outcomes differ.
    int     fire_shift [];
    bit     fire_present [];
    bit     fire_settled [];
    longint slip_cycle [$];
    int     slip_channel [$];

    int     channel_fires [8][$];

    function automatic void render_channel(input int channel, input longint low, input longint high,
                                           output bit wave[]);
        longint starts [$];
        int     widths [$];
        int     order [$];
        foreach (channel_fires[channel][j]) begin
            int i;
            i = channel_fires[channel][j];
            if (fire_present[i]
                && model.fires[i].start + fire_shift[i] >= low - 300
                && model.fires[i].start + fire_shift[i] < high)
                order.push_back(i);
        end
        order.sort() with (model.fires[item].start + fire_shift[item]);
        foreach (order[j]) begin
            starts.push_back(model.fires[order[j]].start + fire_shift[order[j]]);
            widths.push_back(model.fires[order[j]].width);
        end
        model.render(starts, widths, low, high, wave);
    endfunction

    function automatic bit outcome_matches(int channel, longint low, longint high, bit mask[]);
        bit wave [];
        render_channel(channel, low, high, wave);
        for (longint c = low; c < high; c++)
            if (mask[c - low] && c < observed.size() && wave[c - low] != observed[c][channel])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic settle_cluster(int members[$], bit optional);
        int     channels [$];
        int     choices;
        int     best;
        longint low [8];
        longint high [8];
        bit     mask [8][];
        bit     base [];
        bit     wave [];
        bit     any_match;

        foreach (members[m])
            if (!(model.fires[members[m]].channel inside {channels}))
                channels.push_back(model.fires[members[m]].channel);
        foreach (channels[c]) begin
            low[channels[c]]  = 64'h7FFF_FFFF_FFFF;
            high[channels[c]] = 0;
        end
        foreach (members[m]) begin
            int k;
            k = model.fires[members[m]].channel;
            if (model.fires[members[m]].start - 4 < low[k])
                low[k] = model.fires[members[m]].start - 4;
            if (model.fires[members[m]].start + model.fires[members[m]].width + 4 > high[k])
                high[k] = model.fires[members[m]].start + model.fires[members[m]].width + 4;
        end

        // Outcomes: absent or shifted for a group, one slip per member otherwise
        if (optional)
            choices = 1 + 2 * model.fires[members[0]].shift + 1;
        else begin
            choices = 1;
            foreach (members[m])
                choices *= SLIP_LIMIT + 1;
        end

        // Cycles in which any outcome differs from the first, before any
        // fire still to be settled on the channel
        foreach (channels[c]) begin
            int     k;
            longint limit;
            k = channels[c];
            limit = high[k];
            foreach (channel_fires[k][j])
                if (!fire_settled[channel_fires[k][j]]
                    && !(channel_fires[k][j] inside {members})
                    && model.fires[channel_fires[k][j]].start - 1 < limit)
                    limit = model.fires[channel_fires[k][j]].start - 1;
            mask[k] = new[high[k] - low[k]];
            for (int choice = 0; choice < choices; choice++) begin
                apply_choice(members, optional, choice);
                render_channel(k, low[k], high[k], wave);
                if (choice == 0)
                    base = wave;
                else
                    foreach (wave[i])
                        if (wave[i] != base[i] && low[k] + i < limit)
                            mask[k][i] = 1'b1;
            end
        end

        best = -1;
        for (int choice = 0; choice < choices && best < 0; choice++) begin
            apply_choice(members, optional, choice);
            any_match = 1'b1;
            foreach (channels[c])
                if (!outcome_matches(channels[c], low[channels[c]], high[channels[c]],
                             mask[channels[c]]))
                    any_match = 1'b0;
            if (any_match)
                best = choice;
        end

        if (best < 0) begin
            fail($sformatf("channel %0d: pulses around cycle %0d match no allowed outcome",
                           channels[0], model.fires[members[0]].start));
            if (dump_enabled)
                foreach (channels[c])
                    for (int choice = 0; choice < choices; choice++) begin
                        int     k;
                        longint offset;
                        k = channels[c];
                        apply_choice(members, optional, choice);
                        render_channel(k, low[k], high[k], wave);
                        for (longint i = low[k]; i < high[k]; i++) begin
                            offset = i - low[k];
                            $display("CLUSTER ch%0d choice %0d cycle %0d mask %0b %0b %0b", k,
                                     choice, i, mask[k][offset], wave[offset], observed[i][k]);
                        end
                    end
            best = 0;
        end
        apply_choice(members, optional, best);
        foreach (members[m])
            fire_settled[members[m]] = 1'b1;
        if (optional) begin
            if (best == 1)
                groups_absent++;
            else
                groups_present++;
        end else if (best != 0) begin
            slip_cycle.push_back(model.fires[members[0]].start);
            slip_channel.push_back(model.fires[members[0]].channel);
        end
    endtask

    function automatic void apply_choice(int members[$], bit optional, int choice);
        int rest;
        rest = choice;
        foreach (members[m]) begin
            if (optional) begin
                // Outcome 0 is on time, 1 absent, then the shifted ones
                fire_present[members[m]] = (choice != 1);
                fire_shift[members[m]]   = (choice == 0) ? 0 : (choice % 2 == 0) ? choice / 2
                                                                              : -(choice / 2);
            end else begin
                fire_present[members[m]] = 1'b1;
                fire_shift[members[m]]   = rest % (SLIP_LIMIT + 1);
                rest                     = rest / (SLIP_LIMIT + 1);
            end
        end
    endfunction

    // Tables, expected fires and both waveforms, for +dump
    task automatic dump_channels();
        bit          wave [];
        int          word;
        logic [31:0] action;
        fire_t       fire;
        for (int code = 0; code < 256; code++)
            for (int w = 0; w < model.map_table[code][15:8]; w++)
                for (int half = 0; half < 2; half++) begin
                    word   = (model.map_table[code][7:0] + w) % 256;
                    action = model.action_table[word][half];
                    $display("TABLE code 0x%02h word %0d half %0d last %0b channel %0d width %0d delay %0d",
                             code, word, half, action[31], action[30:28], action[27:20],
                             action[19:0]);
                end
        for (int k = 0; k < 8; k++) begin
            render_channel(k, 0, observed.size(), wave);
            foreach (model.fires[i]) begin
                fire = model.fires[i];
                if (fire.channel == k)
                    $display("FIRE ch%0d start %0d width %0d group %0d slip %0d removed %0b %0b %0d",
                             k, fire.start, fire.width, fire.group, fire.slip, fire.removed,
                             fire_present[i], fire_shift[i]);
            end
            for (longint c = judge_from; c < observed.size(); c++)
                if (wave[c] || observed[c][k])
                    $display("WAVE ch%0d %0d expected %0b observed %0b", k, c, wave[c],
                             observed[c][k]);
        end
    endtask

    task automatic final_check();
        int     members [$];
        int     order [$];
        int     group_of [int];
        bit     wave [];
        longint total;
        int     shown;

        fire_shift   = new[model.fires.size()];
        fire_present = new[model.fires.size()];
        fire_settled = new[model.fires.size()];
        foreach (model.fires[i]) begin
            fire_shift[i]   = 0;
            fire_present[i] = !model.fires[i].removed && model.fires[i].group == 0;
            fire_settled[i] = model.fires[i].group == 0 && model.fires[i].slip == 0;
        end

        // Clusters in time order, within the simulated cycles
        foreach (model.fires[i])
            if (!model.fires[i].removed && model.fires[i].start < observed.size()) begin
                order.push_back(i);
                channel_fires[model.fires[i].channel].push_back(i);
            end
        order.sort() with (model.fires[item].start);
        foreach (order[j]) begin
            int i;
            i = order[j];
            if (model.fires[i].group != 0) begin
                if (!group_of.exists(model.fires[i].group)) begin
                    members.delete();
                    foreach (order[n])
                        if (model.fires[order[n]].group == model.fires[i].group)
                            members.push_back(order[n]);
                    group_of[model.fires[i].group] = 1;
                    settle_cluster(members, 1'b1);
                end
            end else if (model.fires[i].slip != 0 && !fire_settled[i]) begin
                members.delete();
                members.push_back(i);
                for (int n = j + 1; n < order.size() && members.size() < 5; n++)
                    if (model.fires[order[n]].channel == model.fires[i].channel
                        && model.fires[order[n]].group == 0 && !fire_settled[order[n]]
                        && model.fires[order[n]].start
                           <= model.fires[members[members.size() - 1]].start + 8)
                        members.push_back(order[n]);
                settle_cluster(members, 1'b0);
            end
        end

        // Every cycle after reset has acted
        shown = 0;
        for (int k = 0; k < 8; k++) begin
            render_channel(k, 0, observed.size(), wave);
            for (longint c = judge_from; c < observed.size(); c++) begin
                bit skip;
                skip = 1'b0;
                foreach (ignore_low[r])
                    if (c >= ignore_low[r] && c < ignore_high[r])
                        skip = 1'b1;
                if (!skip && wave[c] != observed[c][k]) begin
                    shown++;
                    if (shown <= 12)
                        fail($sformatf("channel %0d cycle %0d: pulse_out %0b, expected %0b",
                                       k, c, observed[c][k], wave[c]));
                    else
                        errors++;
                end
            end
        end
        if (shown > 0)
            note($sformatf("%0d pulse cycles differ from the model", shown));
        if (dump_enabled)
            dump_channels();

        // A slip must raise LATE on its channel
        foreach (slip_cycle[s]) begin
            bit seen;
            seen = 1'b0;
            foreach (flag_read_cycle[r])
                if (flag_read_cycle[r] > slip_cycle[s] + 8
                    && flag_read_value[r][FLAG_LATE + slip_channel[s]])
                    seen = 1'b1;
            if (!seen)
                fail($sformatf("channel %0d fired late near cycle %0d without LATE",
                               slip_channel[s], slip_cycle[s]));
        end

        if (model.undetermined > 0)
            note($sformatf("%0d actions were close to late and checked as optional, first: %s",
                           model.undetermined, model.undetermined_note));

        total = 0;
        foreach (model.fires[i])
            if (fire_present[i])
                total++;
        note($sformatf("%0d pulses checked over %0d cycles, %0d optional groups present, %0d absent",
                       total, observed.size(), groups_present, groups_absent));
    endtask

    `include "sora_evr_tb_cases.svh"

    // -------------------------------------------------------------------------
    // Main sequence
    // -------------------------------------------------------------------------

    initial begin
        errors              = 0;
        cycle               = 0;
        judge_from          = 64'd1 << 40;
        latency             = 0;
        latency_low         = 0;
        latency_high        = 0;
        latency_moved       = 1'b0;
        run_enabled         = 1'b0;
        link_mode           = LINK_MUST;
        calibration_pending = 1'b0;
        calibration_arrival = 0;
        request_cycle       = 0;
        time_base           = 0;
        last_data_byte      = 8'h00;
        groups_present      = 0;
        groups_absent       = 0;
        expect_dropped      = 1'b0;
        reg_req             = 1'b0;
        reg_wr              = 1'b0;
        reg_addr            = 16'h0000;
        reg_wdata           = 32'h0;
        rx_rst_n            = 1'b1;
        ev_rst_n            = 1'b1;
        reg_rst_n           = 1'b1;
        scan_mode           = 1'b0;
        scan_en             = 1'b0;
        scan_clock_on       = 1'b0;
        {link_k, link_data} = IDLE_WORD;
        read_check_on       = 1'b0;
        transfer_write      = 1'b0;
        transfer_address    = 16'h0000;
        transfer_kind       = "register";
        read_ack_seen       = 1'b0;
        read_ack_data       = 32'h0;
        reg_edge            = 0;
        disturbed_edge      = 0;
        req_rise_edge       = 0;
        req_fall_edge       = 0;
        ack_rise_edge       = 0;
        irq_rise_edge       = 0;
        irq_fall_edge       = 0;
        model = new();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "traffic";
        if (!$value$plusargs("period_ns=%f", period))
            period = 7.142;
        if (!$value$plusargs("rx_phase=%f", rx_phase))
            rx_phase = 0.25;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        dump_enabled   = $test$plusargs("dump");
        settings_ready = 1'b1;
        $display("NOTE  test %s, ev_clk and rx_clk %0.3f ns, rx_clk phase %0.2f, seed %0d",
                 test_name, period, rx_phase, seed);

        run_case(test_name);

        final_check();
        if (expect_dropped && groups_absent == 0)
            fail("no event was dropped at the full event FIFO");
        foreach (phase_count[name])
            $display("LATENCY %s min %0d max %0d count %0d", name, phase_min[name],
                     phase_max[name], phase_count[name]);
        $display("FIGURE cycles %0d", observed.size());
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
