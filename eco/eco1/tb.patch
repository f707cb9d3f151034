--- a/tb/run.sh
+++ b/tb/run.sh
@@ -26,6 +26,7 @@
     "+test=reset_reg +rx_phase=0.55 +seed=8"
     "+test=reset_all +rx_phase=0.95 +seed=9"
     "+test=workload +rx_phase=0.50 +seed=10"
+    "+test=port +rx_phase=0.80 +seed=12"
 )
 
 # ------------------------------------------------------------------------------
--- a/tb/sora_evr_tb.sv
+++ b/tb/sora_evr_tb.sv
@@ -275,13 +275,18 @@
     // Register port host
     // -------------------------------------------------------------------------
 
+    // A chained transfer raises its request in the cycle in which the
+    // previous acknowledge was seen low, so it must follow another transfer
+    // directly. The request is held for hold cycles after the acknowledge.
     task automatic reg_access(input bit write, input logic [15:0] address,
                               input logic [31:0] data, output logic [31:0] rdata,
-                              output bit done);
+                              output bit done, input bit chained = 1'b0,
+                              input int hold = 0);
         int count;
         done  = 1'b0;
         rdata = '0;
-        @(negedge reg_clk);
+        if (!chained)
+            @(negedge reg_clk);
         if (reg_rst_n !== 1'b1)
             return;
         reg_wr    = write;
@@ -306,7 +311,17 @@
                 return;
             end
         end
-        rdata   = reg_rdata;
+        rdata = reg_rdata;
+
+        for (int extra = 0; extra < hold; extra++) begin
+            @(negedge reg_clk);
+            if (reg_rst_n !== 1'b1) begin
+                reg_req = 1'b0;
+                return;
+            end
+            if (reg_ack !== 1'b1)
+                fail($sformatf("acknowledge of 0x%04h fell while reg_req was high", address));
+        end
         reg_req = 1'b0;
 
         count = 0;
@@ -362,6 +377,130 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Register port monitor
+    // -------------------------------------------------------------------------
+
+    bit          read_check_on;
+    bit          transfer_write;
+    logic [15:0] transfer_address;
+    string       transfer_kind;
+    bit          read_ack_seen;
+    logic [31:0] read_ack_data;
+
+    // reg_rdata is 0 in every cycle except from the rise of a read's reg_ack
+    // to its fall, and holds one value over that acknowledge. It is sampled
+    // in mid-cycle of the clock that runs the port, scan_clk in scan mode,
+    // from the first reg_rst_n on.
+    function automatic void check_read_data();
+        if (!read_check_on)
+            return;
+        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
+            fail("reg_ack unknown after reset");
+        if (reg_ack === 1'b1 && !transfer_write) begin
+            if (!read_ack_seen)
+                read_ack_data = reg_rdata;
+            else if (reg_rdata !== read_ack_data)
+                fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h in the acknowledge of a read of 0x%04h",
+                               read_ack_data, reg_rdata, transfer_address));
+        end else if (reg_rdata !== 32'h0 && transfer_write) begin
+            fail($sformatf("reg_rdata 0x%08h with reg_ack %b, last transfer a write of 0x%04h",
+                           reg_rdata, reg_ack, transfer_address));
+        end else if (reg_rdata !== 32'h0) begin
+            fail($sformatf("reg_rdata 0x%08h with reg_ack %b, last transfer a read of 0x%04h",
+                           reg_rdata, reg_ack, transfer_address));
+        end
+        read_ack_seen = reg_ack === 1'b1 && !transfer_write;
+    endfunction
+
+    always @(negedge reg_rst_n)
+        read_check_on = 1'b1;
+
+    always @(negedge reg_clk)
+        if (scan_mode !== 1'b1)
+            check_read_data();
+
+    always @(negedge scan_clk)
+        if (scan_mode === 1'b1)
+            check_read_data();
+
+    // Phase latencies count rising reg_clk edges after the first event, up
+    // to and including the edge of the second. Transfers that start within
+    // PORT_SETTLE edges of an ev_rst_n or reg_rst_n, or of scan mode, are
+    // left out.
+    localparam int PORT_SETTLE = 16;
+
+    longint reg_edge;
+    longint disturbed_edge;
+    longint req_rise_edge;
+    longint req_fall_edge;
+    longint ack_rise_edge;
+    longint irq_rise_edge;
+    longint irq_fall_edge;
+
+    int     phase_min [string];
+    int     phase_max [string];
+    int     phase_count [string];
+
+    function automatic void record_phase(string name, longint value);
+        if (!phase_count.exists(name)) begin
+            phase_min[name]   = int'(value);
+            phase_max[name]   = int'(value);
+            phase_count[name] = 0;
+        end
+        if (value < phase_min[name])
+            phase_min[name] = int'(value);
+        if (value > phase_max[name])
+            phase_max[name] = int'(value);
+        phase_count[name]++;
+    endfunction
+
+    function automatic bit port_settled();
+        return disturbed_edge + PORT_SETTLE < req_rise_edge;
+    endfunction
+
+    always @(posedge reg_clk) begin
+        reg_edge++;
+        if (ev_rst_n !== 1'b1 || reg_rst_n !== 1'b1 || scan_mode !== 1'b0)
+            disturbed_edge = reg_edge;
+    end
+
+    always @(negedge ev_rst_n or negedge reg_rst_n or posedge scan_mode)
+        disturbed_edge = reg_edge + 1;
+
+    always @(posedge reg_req) begin
+        req_rise_edge    = reg_edge;
+        transfer_write   = reg_wr;
+        transfer_address = reg_addr;
+        if (reg_addr[15:10] != 6'd0 || reg_addr[9:8] == 2'b00)
+            transfer_kind = "register";
+        else if (reg_addr[9])
+            transfer_kind = "action";
+        else
+            transfer_kind = "map";
+    end
+
+    always @(negedge reg_req)
+        req_fall_edge = reg_edge;
+
+    always @(posedge reg_ack) begin
+        ack_rise_edge = reg_edge;
+        if (port_settled() && transfer_write)
+            record_phase({"req_to_ack.", transfer_kind, "_write"}, reg_edge - req_rise_edge);
+        else if (port_settled())
+            record_phase({"req_to_ack.", transfer_kind, "_read"}, reg_edge - req_rise_edge);
+    end
+
+    always @(negedge reg_ack)
+        if (port_settled() && reg_req === 1'b0 && req_fall_edge >= ack_rise_edge)
+            record_phase("req_fall_to_ack_fall", reg_edge - req_fall_edge);
+
+    always @(posedge reg_irq)
+        irq_rise_edge = reg_edge;
+
+    always @(negedge reg_irq)
+        irq_fall_edge = reg_edge;
+
+    // -------------------------------------------------------------------------
     // Tables
     // -------------------------------------------------------------------------
 
@@ -881,6 +1020,19 @@
         scan_en             = 1'b0;
         scan_clock_on       = 1'b0;
         {link_k, link_data} = IDLE_WORD;
+        read_check_on       = 1'b0;
+        transfer_write      = 1'b0;
+        transfer_address    = 16'h0000;
+        transfer_kind       = "register";
+        read_ack_seen       = 1'b0;
+        read_ack_data       = 32'h0;
+        reg_edge            = 0;
+        disturbed_edge      = 0;
+        req_rise_edge       = 0;
+        req_fall_edge       = 0;
+        ack_rise_edge       = 0;
+        irq_rise_edge       = 0;
+        irq_fall_edge       = 0;
         model = new();
 
         if (!$value$plusargs("test=%s", test_name))
@@ -902,6 +1054,9 @@
         final_check();
         if (expect_dropped && groups_absent == 0)
             fail("no event was dropped at the full event FIFO");
+        foreach (phase_count[name])
+            $display("LATENCY %s min %0d max %0d count %0d", name, phase_min[name],
+                     phase_max[name], phase_count[name]);
         $display("FIGURE cycles %0d", observed.size());
         if (errors == 0)
             $display("BENCH PASS");
--- a/tb/sora_evr_tb_cases.svh
+++ b/tb/sora_evr_tb_cases.svh
@@ -1223,6 +1223,235 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Register port
+    // -------------------------------------------------------------------------
+
+    localparam logic [7:0] CODE_PORT_LATE = 8'h0D;
+    localparam int         PORT_ROUNDS    = 8;
+    localparam int         PORT_TIMING    = 240;
+    localparam int         PORT_IRQ       = 32;
+    localparam int         PORT_OFFSETS   = 14;
+
+    // A read compares the value under the mask
+    task automatic port_transfer(bit write, logic [15:0] address, logic [31:0] value,
+                                 logic [31:0] mask, bit chained, string what);
+        logic [31:0] data;
+        bit          done;
+        reg_access(write, address, value, data, done, chained, $urandom_range(2));
+        if (!done)
+            fail($sformatf("%s: transfer of 0x%04h not completed", what, address));
+        else if (!write && (data & mask) !== (value & mask))
+            fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what,
+                           address, data, value, mask));
+    endtask
+
+    // Every register class, back to back, each read between two transfers
+    // of other values
+    task automatic port_series(int round, logic [31:0] seconds_value);
+        int          word;
+        int          half;
+        int          code;
+        logic [31:0] action_value;
+        logic [15:0] map_value;
+        logic [31:0] enable_value;
+
+        word         = 8'h60 + round;
+        half         = round % 2;
+        code         = 8'h60 + round;
+        action_value = $urandom() | 32'h8000_0001;
+        map_value    = 16'($urandom()) | 16'h0101;
+        enable_value = $urandom() & 32'hFFFF_FF03;
+
+        port_transfer(1'b1, ADDR_ACTION + 16'(2 * word + half), action_value, 32'h0, 1'b0,
+                      "ACTION write");
+        model.write_action(word, half, action_value);
+        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
+                      1'b1, "ACTION read after its write");
+        port_transfer(1'b0, ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1, "ID after a read");
+        port_transfer(1'b1, ADDR_MAP + 16'(code), {16'hFFFF, map_value}, 32'h0, 1'b1,
+                      "MAP write after a read");
+        model.write_map(code, map_value);
+        port_transfer(1'b0, ADDR_MAP + 16'(code), {16'h0, map_value}, 32'hFFFF_FFFF, 1'b1,
+                      "MAP read after its write");
+        port_transfer(1'b0, ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, 1'b1, "CONTROL");
+        port_transfer(1'b0, ADDR_STATUS, 32'h1, 32'h0000_FF01, 1'b1, "STATUS");
+        port_transfer(1'b1, ADDR_IRQ_ENABLE, enable_value, 32'h0, 1'b1, "IRQ_ENABLE write");
+        port_transfer(1'b0, ADDR_IRQ_ENABLE, enable_value, 32'hFFFF_FFFF, 1'b1,
+                      "IRQ_ENABLE read after its write");
+        port_transfer(1'b0, ADDR_FLAGS, model.flags_set, ~model.flags_maybe, 1'b1, "FLAGS");
+        port_transfer(1'b1, ADDR_FLAGS, 32'h0, 32'h0, 1'b1, "FLAGS write of zeros");
+        port_transfer(1'b0, ADDR_CH_STATUS + 16'(round % 8), 32'h0, 32'h1FF, 1'b1,
+                      "CH_STATUS after a write");
+        port_transfer(1'b0, ADDR_SECONDS, seconds_value, 32'hFFFF_FFFF, 1'b1, "SECONDS");
+        port_transfer(1'b0, ADDR_TICK, 32'h0, 32'h0, 1'b1, "TICK");
+        port_transfer(1'b0, ADDR_SEQ_TIME, 32'h0, 32'h0, 1'b1, "SEQ_TIME");
+        port_transfer(1'b0, ADDR_DATA_BYTE, {24'h0, last_data_byte}, 32'hFFFF_FFFF, 1'b1,
+                      "DATA_BYTE");
+        port_transfer(1'b1, ADDR_ID, 32'h0, 32'h0, 1'b1, "write to ID");
+        port_transfer(1'b0, 16'hFFFF, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0xFFFF");
+        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
+                      1'b1, "ACTION read after a read of 0");
+        port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + half), action_value, 32'hFFFF_FFFF,
+                      1'b1, "same ACTION read twice");
+        port_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0, 32'h0, 1'b1, "IRQ_ENABLE cleared");
+    endtask
+
+    // Single transfers of each kind at changing reg_clk to ev_clk phases
+    task automatic port_timing();
+        for (int i = 0; i < 16; i++) begin
+            write_map(8'h90 + i, $urandom_range(255), $urandom_range(255));
+            for (int half = 0; half < 2; half++)
+                write_action(8'h90 + i, half, $urandom());
+        end
+        for (int n = 0; n < PORT_TIMING; n++) begin
+            int word;
+            word = 8'h90 + n % 16;
+            repeat ($urandom_range(3)) @(negedge reg_clk);
+            case (n % 6)
+                0: port_transfer(1'b0, ADDR_SEQ_TIME, 32'h0, 32'h0, 1'b0, "SEQ_TIME");
+                1: port_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0, 32'h0, 1'b0, "IRQ_ENABLE write");
+                2: port_transfer(1'b0, ADDR_MAP + 16'(word), {16'h0, model.map_table[word]},
+                                 32'hFFFF_FFFF, 1'b0, "MAP read");
+                3: write_map(word, $urandom_range(255), $urandom_range(255));
+                4: port_transfer(1'b0, ADDR_ACTION + 16'(2 * word + n % 2),
+                                 model.action_table[word][n % 2], 32'hFFFF_FFFF, 1'b0,
+                                 "ACTION read");
+                default: write_action(word, n % 2, $urandom());
+            endcase
+        end
+    endtask
+
+    // A LATE flag raised by an event and by its enable, and each cleared
+    task automatic port_interrupt();
+        logic [31:0] late_bit;
+        longint      word_edge;
+        longint      request_edge;
+        longint      acknowledge_edge;
+
+        late_bit = 32'(1) << (FLAG_LATE + 3);
+        write_single(CODE_PORT_LATE, 8'hD0, 3, 2, 0);
+
+        for (int n = 0; n < PORT_IRQ; n++) begin
+            // Flag event with the interrupt enabled
+            reg_write(ADDR_IRQ_ENABLE, late_bit);
+            wait_cycles($urandom_range(12));
+            send_event(CODE_PORT_LATE);
+            wait (link_data[15:8] === CODE_PORT_LATE && link_k === 2'b00);
+            word_edge = reg_edge;
+            wait_cycles(60);
+            if (reg_irq !== 1'b1 || irq_rise_edge <= word_edge)
+                fail("reg_irq did not rise on an enabled LATE flag");
+            else
+                record_phase("late_word_to_irq_rise", irq_rise_edge - word_edge);
+            check_flags("port interrupt");
+            request_edge     = req_rise_edge;
+            acknowledge_edge = ack_rise_edge;
+            wait_cycles(30);
+            if (reg_irq !== 1'b0 || irq_fall_edge <= request_edge)
+                fail("reg_irq did not fall after FLAGS was cleared");
+            else
+                record_phase("clear_ack_to_irq_fall", irq_fall_edge - acknowledge_edge);
+
+            // Enable set while the flag is set
+            reg_write(ADDR_IRQ_ENABLE, 32'h0);
+            send_event(CODE_PORT_LATE);
+            link_drain();
+            wait_cycles($urandom_range(40, 30));
+            if (reg_irq !== 1'b0)
+                fail("reg_irq high on a flag that is not enabled");
+            reg_write(ADDR_IRQ_ENABLE, late_bit);
+            request_edge     = req_rise_edge;
+            acknowledge_edge = ack_rise_edge;
+            wait_cycles(30);
+            if (reg_irq !== 1'b1 || irq_rise_edge <= request_edge)
+                fail("reg_irq did not rise when its enable was set");
+            else
+                record_phase("enable_ack_to_irq_rise", irq_rise_edge - acknowledge_edge);
+            check_flags("port interrupt enable");
+            wait_cycles(30);
+            if (reg_irq !== 1'b0)
+                fail("reg_irq did not fall after FLAGS was cleared");
+            reg_write(ADDR_IRQ_ENABLE, 32'h0);
+        end
+    endtask
+
+    // Each reset alone in each reg_clk cycle of a read of ID, an ACTION
+    // write and a MAP write, then an access in the first cycle after it
+    task automatic port_resets();
+        logic [31:0] data;
+        bit          done;
+        logic [31:0] value;
+        logic [31:0] old_value;
+        string       names [3] = '{"reg_rst_n", "ev_rst_n", "rx_rst_n"};
+
+        write_fill_words();
+        for (int which = 0; which < 3; which++) begin
+            for (int step = 0; step < 3 * PORT_OFFSETS; step++) begin
+                int kind;
+                int offset;
+                kind      = step % 3;
+                offset    = step / 3;
+                old_value = table_value(kind, step);
+                value     = $urandom();
+                fork
+                    begin
+                        table_access(kind, step, value, data, done);
+                        if (which != 0 && !done)
+                            fail($sformatf("access abandoned in %s", names[which]));
+                        else if (done && kind == 0 && data !== ID_VALUE)
+                            fail($sformatf("ID read across %s returns 0x%08h", names[which], data));
+                    end
+                    begin
+                        wait (reg_req === 1'b1);
+                        repeat (offset) @(posedge reg_clk);
+                        #(REG_PERIOD * (0.2 + 0.5 * (step % 2)));
+                        case (which)
+                            0: pulse_reg_reset();
+                            1: pulse_ev_reset();
+                            default: begin
+                                link_mode = LINK_DROPPED;
+                                rx_rst_n  = 1'b0;
+                                #(RX_RESET_MIN);
+                                rx_rst_n  = 1'b1;
+                                link_mode = LINK_OPTIONAL;
+                                model.allow_flags(32'(1) << FLAG_LINK_ERROR);
+                            end
+                        endcase
+                    end
+                join
+
+                reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID after ", names[which]});
+                // Only reg_rst_n may abandon the write
+                table_check(kind, step, (which == 0) ? old_value : value, value,
+                            {names[which], " in a table write"});
+            end
+        end
+    endtask
+
+    task automatic case_port();
+        logic [31:0] seconds_value;
+
+        bring_up();
+
+        seconds_value = $urandom() | 32'h1;
+        for (int b = 31; b >= 0; b--)
+            send_event(seconds_value[b] ? CODE_SHIFT_1 : CODE_SHIFT_0);
+        send_event(CODE_SECONDS, 8'hA7);
+        link_drain();
+        wait_cycles(40);
+
+        for (int round = 0; round < PORT_ROUNDS; round++)
+            port_series(round, seconds_value);
+        port_timing();
+        port_interrupt();
+        port_resets();
+
+        model.allow_flags(32'(1) << FLAG_LINK_ERROR);
+        restart(0);
+        finish_run();
+    endtask
+
+    // -------------------------------------------------------------------------
     // Sustained workload
     // -------------------------------------------------------------------------
 
@@ -1294,6 +1523,7 @@
             "reset_ev":  case_reset_ev();
             "reset_reg": case_reset_reg();
             "reset_all": case_reset_all();
+            "port":      case_port();
             "workload":  case_workload();
             default:     fail($sformatf("unknown test %s", name));
         endcase
