// =============================================================================
// evr_lookup.sv
// Event lookup, delay adders and 2x8 crossbar
// =============================================================================

module evr_lookup #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            fifo_valid,
    input  logic [7:0]      fifo_code,
    input  logic [23:0]     fifo_time,
    output logic            fifo_pop,

    input  logic [8*5-1:0]  credits,
    output logic [7:0]      push_valid,
    output logic [8*24-1:0] push_time,
    output logic [8*8-1:0]  push_width,
    output logic            busy,

    input  logic            table_req,
    input  logic            table_wr,
    input  logic [9:0]      table_addr,
    input  logic [31:0]     table_wdata,
    output logic            table_ack,
    output logic [31:0]     table_rdata
);

    // -------------------------------------------------------------------------
    // Host table access
    // -------------------------------------------------------------------------

    logic        host_grant;
    logic        host_issued;
    logic        host_read;
    logic        host_select;
    logic        host_write;
    logic [9:0]  host_addr;
    logic [31:0] write_data;

    assign host_grant = table_req & ~host_issued & ~host_read & ~table_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_issued <= 1'b0;
            host_read   <= 1'b0;
            table_ack   <= 1'b0;
        end else begin
            host_issued <= host_grant;
            host_read   <= host_issued;
            table_ack   <= host_read;
        end
    end

    // The SRAM address select, address, data and mask come from flops without
    // reset. A reset inside a host write then only drops its enables, and
    // cannot move the write to another word or mix in other data.
    always_ff @(posedge clk) begin
        host_select <= host_grant;
    end

    logic host_load;
    logic host_clk;

    assign host_load = host_grant;

    evr_clock_gate u_host_gate (
        .clk         (clk),
        .enable      (host_load),
        .test_enable (scan_en),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
        if (host_load) begin
            host_write <= table_wr;
            host_addr  <= table_addr;
            write_data <= table_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Map read
    // -------------------------------------------------------------------------

    logic        map_room;
    logic        map_host;
    logic        map_issue;
    logic        map_enable;
    logic        map_write;
    logic [7:0]  map_addr;
    logic [15:0] map_dout;
    logic [15:0] map_word;

    logic        map_read_valid;
    logic        map_out_valid;
    logic [23:0] map_read_time;
    logic [23:0] map_out_time;

    // The event code goes to the SRAM straight from the event FIFO's head
    // register. The host takes the SRAM in the cycle after its grant.
    assign map_host   = host_select & ~host_addr[9];
    assign map_issue  = fifo_valid & map_room & ~map_host;
    assign map_enable = map_issue | (host_issued & ~host_addr[9]);
    assign map_write  = host_issued & ~host_addr[9] & host_write;
    assign map_addr   = map_host ? host_addr[7:0] : fifo_code;
    assign fifo_pop   = map_issue;

    evr_sram_map u_map_ram (
        .clk   (clk),
        .enable(map_enable),
        .write (map_write),
        .addr  (map_addr),
        .wdata (write_data[15:0]),
        .rdata (map_dout)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_read_valid <= 1'b0;
            map_out_valid  <= 1'b0;
        end else begin
            map_read_valid <= map_issue;
            map_out_valid  <= map_read_valid;
        end
    end

    // Map capture
    logic map_word_load;
    logic map_word_clk;

    // The capture register loads only in the cycle after a read, a lookup
    // read or a host read of the map. Nothing uses it in other cycles.
    assign map_word_load = map_read_valid | (host_read & ~host_addr[9]);

    evr_clock_gate u_map_word_gate (
        .clk         (clk),
        .enable      (map_word_load),
        .test_enable (scan_en),
        .gated_clk   (map_word_clk)
    );

    always_ff @(posedge map_word_clk) begin
        if (map_word_load) begin
            map_word <= map_dout;
        end
    end

    // Arrival time beside the map read
    logic map_read_load;
    logic map_read_clk;
    logic map_out_load;
    logic map_out_clk;

    // Each time stage loads only with an event entering it, because a stage
    // whose valid flag is low is never read.
    assign map_read_load = map_issue;
    assign map_out_load  = map_read_valid;

    evr_clock_gate u_map_read_gate (
        .clk         (clk),
        .enable      (map_read_load),
        .test_enable (scan_en),
        .gated_clk   (map_read_clk)
    );

    evr_clock_gate u_map_out_gate (
        .clk         (clk),
        .enable      (map_out_load),
        .test_enable (scan_en),
        .gated_clk   (map_out_clk)
    );

    always_ff @(posedge map_read_clk) begin
        if (map_read_load) begin
            map_read_time <= fifo_time;
        end
    end

    always_ff @(posedge map_out_clk) begin
        if (map_out_load) begin
            map_out_time <= map_read_time;
        end
    end

    // -------------------------------------------------------------------------
    // Event queue
    // -------------------------------------------------------------------------

    // Neither the SRAM nor its capture register can hold, so a map read is
    // issued only when the queue has room for it and every read in flight.
    // The room flag is registered to keep it off the SRAM enable path.
    logic [1:0]  event_count;
    logic [1:0]  event_count_next;
    logic [1:0]  event_write_slot;
    logic [39:0] event_entry [3];
    logic        event_queued;
    logic        event_held;
    logic        event_pending;
    logic        event_enqueue;
    logic        event_dequeue;
    logic        event_take;
    logic [39:0] event_head;
    logic [23:0] event_time;
    logic [7:0]  event_words;
    logic [7:0]  event_start;

    // The start field, which feeds the action-list address, is selected by
    // its own flag, so the wide time and count selects do not load it.
    assign event_held    = event_count != 2'd0;
    assign event_pending = event_queued | map_out_valid;
    assign event_head    = event_held ? event_entry[0] : {map_out_time, map_word};
    assign event_time    = event_head[39:16];
    assign event_words   = event_head[15:8];
    assign event_start   = event_queued ? event_entry[0][7:0] : map_word[7:0];

    assign event_dequeue    = event_held & event_take;
    assign event_enqueue    = map_out_valid & (event_held | ~event_take);
    assign event_write_slot = event_count - {1'b0, event_dequeue};
    assign event_count_next = event_count + {1'b0, event_enqueue} - {1'b0, event_dequeue};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count  <= 2'd0;
            event_queued <= 1'b0;
            map_room     <= 1'b1;
        end else begin
            event_count  <= event_count_next;
            event_queued <= event_count_next != 2'd0;
            map_room     <= {1'b0, event_count_next} + {2'b0, map_issue} + {2'b0, map_read_valid} <= 3'd2;
        end
    end

    logic [2:0] event_entry_fill;
    logic [2:0] event_entry_load;
    logic [2:0] event_entry_clk;

    for (genvar i = 0; i < 3; i++) begin : gen_event_entry
        logic [39:0] word;

        assign event_entry_fill[i] = event_enqueue & (event_write_slot == 2'(i));
        assign event_entry_load[i] = event_entry_fill[i] | (event_dequeue & (i < 2));

        evr_clock_gate u_event_entry_gate (
            .clk         (clk),
            .enable      (event_entry_load[i]),
            .test_enable (scan_en),
            .gated_clk   (event_entry_clk[i])
        );

        always_ff @(posedge event_entry_clk[i]) begin
            if (event_entry_load[i]) begin
                word <= event_entry_fill[i] ? {map_out_time, map_word} : event_entry[(i + 1) % 3];
            end
        end

        assign event_entry[i] = word;
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !(event_enqueue && !event_dequeue && event_count == 2'd3));

    // -------------------------------------------------------------------------
    // Word issue
    // -------------------------------------------------------------------------

    logic        action_room;
    logic        action_host;
    logic        word_go;
    logic        word_more;
    logic        action_issue;
    logic [7:0]  issue_addr;
    logic [7:0]  issue_words;
    logic [23:0] issue_time;
    logic [7:0]  word_addr;
    logic [7:0]  word_remaining;
    logic [7:0]  word_remaining_next;
    logic [23:0] word_time;

    logic        action_enable;
    logic        action_write;
    logic [7:0]  action_addr;
    logic [63:0] action_dout;
    logic [63:0] action_word;

    logic        word_read_valid;
    logic        word_out_valid;
    logic        word_read_first;
    logic        word_out_first;
    logic [23:0] word_out_time;

    logic [1:0]  queue_count_next;

    assign action_host = host_select & host_addr[9];
    assign word_go     = action_room & ~action_host;
    assign issue_addr  = word_more ? word_addr : event_start;
    assign issue_words = word_more ? word_remaining : event_words;
    assign issue_time  = word_more ? word_time : event_time;

    // An event of zero words is taken without an SRAM slot
    assign event_take   = ~word_more & event_pending & ((event_words == 8'd0) | word_go);
    assign action_issue = word_go & (word_more | (event_pending & (event_words != 8'd0)));

    assign word_remaining_next = action_issue ? issue_words - 8'd1 : word_remaining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_remaining <= 8'd0;
            word_more      <= 1'b0;
        end else begin
            word_remaining <= word_remaining_next;
            word_more      <= word_remaining_next != 8'd0;
        end
    end

    // Issue registers
    logic issue_load;
    logic issue_clk;

    assign issue_load = action_issue;

    evr_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_load),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    // The read stage's first flag loads only with an issue, because it is
    // read only while word_read_valid is high.
    always_ff @(posedge issue_clk) begin
        if (issue_load) begin
            word_addr       <= issue_addr + 8'd1;
            word_time       <= issue_time;
            word_read_first <= ~word_more;
        end
    end

    // The first word's address comes from the map capture register or the
    // event queue, and later words from the word address register. The
    // enable leaves out the word count, to keep its compare off the SRAM
    // pin, so an event of zero words reads its start word and ignores it.
    assign action_enable = (word_go & (word_more | event_pending)) | (host_issued & host_addr[9]);
    assign action_write  = host_issued & host_addr[9] & host_write;
    assign action_addr   = action_host ? host_addr[8:1] : issue_addr;

    evr_sram_action u_action_ram (
        .clk       (clk),
        .enable    (action_enable),
        .write     (action_write),
        .write_half({host_addr[0], ~host_addr[0]}),
        .addr      (action_addr),
        .wdata     ({write_data, write_data}),
        .rdata     (action_dout)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_read_valid <= 1'b0;
            word_out_valid  <= 1'b0;
            action_room     <= 1'b1;
        end else begin
            word_read_valid <= action_issue;
            word_out_valid  <= word_read_valid;
            action_room     <= {1'b0, queue_count_next} + {2'b0, action_issue} + {2'b0, word_read_valid} <= 3'd2;
        end
    end

    // Action-list capture
    logic action_word_load;
    logic action_word_clk;

    // The capture register loads only in the cycle after a read, a lookup
    // read or a host read of the action list. Nothing uses it in other cycles.
    assign action_word_load = word_read_valid | (host_read & host_addr[9]);

    evr_clock_gate u_action_word_gate (
        .clk         (clk),
        .enable      (action_word_load),
        .test_enable (scan_en),
        .gated_clk   (action_word_clk)
    );

    always_ff @(posedge action_word_clk) begin
        if (action_word_load) begin
            action_word <= action_dout;
        end
    end

    // Output stage beside the capture
    logic word_out_load;
    logic word_out_clk;

    // The stage loads only with a word entering it. Its time comes from
    // word_time, which every issue loads, so it is the read stage's time.
    assign word_out_load = word_read_valid;

    evr_clock_gate u_word_out_gate (
        .clk         (clk),
        .enable      (word_out_load),
        .test_enable (scan_en),
        .gated_clk   (word_out_clk)
    );

    always_ff @(posedge word_out_clk) begin
        if (word_out_load) begin
            word_out_first <= word_read_first;
            word_out_time  <= word_time;
        end
    end

    assign table_rdata = !host_addr[9] ? {16'h0000, map_word}
                       : host_addr[0]  ? action_word[63:32]
                       :                 action_word[31:0];

    // -------------------------------------------------------------------------
    // Last flag, null actions and delay add
    // -------------------------------------------------------------------------

    // Words are read ahead up to the count, so those after a last flag are
    // dropped here until the first word of the next event arrives.
    logic        skip;
    logic        word_drop;
    logic        live0;
    logic        live1;
    logic        new_pend0;
    logic        new_pend1;
    logic [69:0] new_entry;

    assign word_drop = skip & ~word_out_first;
    assign live0     = word_out_valid & ~word_drop;
    assign live1     = live0 & ~action_word[31];
    assign new_pend0 = live0 & (action_word[27:20] != 8'd0);
    assign new_pend1 = live1 & (action_word[59:52] != 8'd0);

    // entry fields: time1, time0, width1, width0, channel1, channel0
    assign new_entry[69:46] = word_out_time + {4'h0, action_word[51:32]};
    assign new_entry[45:22] = word_out_time + {4'h0, action_word[19:0]};
    assign new_entry[21:14] = action_word[59:52];
    assign new_entry[13:6]  = action_word[27:20];
    assign new_entry[5:3]   = action_word[62:60];
    assign new_entry[2:0]   = action_word[30:28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip <= 1'b0;
        end else if (word_out_valid) begin
            skip <= word_drop | (live0 & action_word[31]) | (live1 & action_word[63]);
        end
    end

    // -------------------------------------------------------------------------
    // Action queue and dispatch
    // -------------------------------------------------------------------------

    logic [1:0]  queue_count;
    logic [1:0]  queue_write_slot;
    logic [69:0] queue_entry [3];
    logic [1:0]  queue_pend  [3];
    logic        queue_busy;
    logic        queue_enqueue;
    logic        queue_dequeue;
    logic [1:0]  enqueue_pend;

    logic [69:0] head;
    logic        head_pend0;
    logic        head_pend1;
    logic [2:0]  head_channel0;
    logic [2:0]  head_channel1;
    logic        head_done;
    logic [7:0]  credit_ok;
    logic        go0;
    logic        go1;

    assign queue_busy    = queue_count != 2'd0;
    assign head          = queue_busy ? queue_entry[0] : new_entry;
    assign head_pend0    = queue_busy ? queue_pend[0][0] : new_pend0;
    assign head_pend1    = queue_busy ? queue_pend[0][1] : new_pend1;
    assign head_channel0 = head[2:0];
    assign head_channel1 = head[5:3];

    // The credit counter lags a push by one cycle, so the push still on
    // push_valid is counted against it here.
    for (genvar k = 0; k < 8; k++) begin : gen_credit_ok
        assign credit_ok[k] = credits[5*k +: 5] > {4'h0, push_valid[k]};
    end

    // Two actions for one channel go in successive cycles, action 0 first
    assign go0       = head_pend0 & credit_ok[head_channel0];
    assign go1       = head_pend1 & credit_ok[head_channel1] & ~(head_pend0 & (head_channel0 == head_channel1));
    assign head_done = (~head_pend0 | go0) & (~head_pend1 | go1);

    assign queue_dequeue    = queue_busy & head_done;
    assign queue_enqueue    = queue_busy ? (new_pend0 | new_pend1) : ~head_done;
    assign enqueue_pend     = queue_busy ? {new_pend1, new_pend0} : {new_pend1 & ~go1, new_pend0 & ~go0};
    assign queue_write_slot = queue_count - {1'b0, queue_dequeue};
    assign queue_count_next = queue_count + {1'b0, queue_enqueue} - {1'b0, queue_dequeue};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            for (int i = 0; i < 3; i++) begin
                queue_pend[i] <= 2'b00;
            end
        end else begin
            queue_count <= queue_count_next;
            for (int i = 0; i < 3; i++) begin
                if (queue_enqueue && queue_write_slot == 2'(i)) begin
                    queue_pend[i] <= enqueue_pend;
                end else if (queue_dequeue && i < 2) begin
                    queue_pend[i] <= queue_pend[(i + 1) % 3];
                end else if (i == 0 && queue_busy) begin
                    queue_pend[i] <= {head_pend1 & ~go1, head_pend0 & ~go0};
                end
            end
        end
    end

    logic [2:0] queue_entry_fill;
    logic [2:0] queue_entry_load;
    logic [2:0] queue_entry_clk;

    for (genvar i = 0; i < 3; i++) begin : gen_queue_entry
        logic [69:0] word;

        assign queue_entry_fill[i] = queue_enqueue & (queue_write_slot == 2'(i));
        assign queue_entry_load[i] = queue_entry_fill[i] | (queue_dequeue & (i < 2));

        evr_clock_gate u_queue_entry_gate (
            .clk         (clk),
            .enable      (queue_entry_load[i]),
            .test_enable (scan_en),
            .gated_clk   (queue_entry_clk[i])
        );

        always_ff @(posedge queue_entry_clk[i]) begin
            if (queue_entry_load[i]) begin
                word <= queue_entry_fill[i] ? new_entry : queue_entry[(i + 1) % 3];
            end
        end

        assign queue_entry[i] = word;
    end

    // -------------------------------------------------------------------------
    // Crossbar registers
    // -------------------------------------------------------------------------

    // These drive the channels across the block and the gate enables of the
    // channel regions, so nothing follows them inside this module. A channel
    // takes action 0 whenever it is pending there, which keeps the credit
    // check off the data select.
    logic [7:0] aimed0;
    logic [7:0] aimed1;
    logic [7:0] push_load;
    logic [7:0] push_clk;

    for (genvar k = 0; k < 8; k++) begin : gen_crossbar
        assign aimed0[k] = head_pend0 & (head_channel0 == 3'(k));
        assign aimed1[k] = head_pend1 & (head_channel1 == 3'(k));

        // This equals go0 or go1 aimed at channel k, written per channel so
        // that the credit multiplexer stays out of the push and the gate enable.
        assign push_load[k] = credit_ok[k] & (aimed0[k] | aimed1[k]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                push_valid[k] <= 1'b0;
            end else begin
                push_valid[k] <= push_load[k];
            end
        end

        // The data registers load only with a push, since a channel reads
        // them only while push_valid is high.
        evr_clock_gate u_push_gate (
            .clk         (clk),
            .enable      (push_load[k]),
            .test_enable (scan_en),
            .gated_clk   (push_clk[k])
        );

        always_ff @(posedge push_clk[k]) begin
            if (push_load[k]) begin
                push_time[24*k +: 24] <= aimed0[k] ? head[45:22] : head[69:46];
                push_width[8*k +: 8]  <= aimed0[k] ? head[13:6] : head[21:14];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Gate request
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= map_issue
                  | map_read_valid
                  | (event_count_next != 2'd0)
                  | (word_remaining_next != 8'd0)
                  | action_issue
                  | word_read_valid
                  | (queue_count_next != 2'd0)
                  | (|push_load)
                  | host_grant
                  | host_issued
                  | host_read;
        end
    end

endmodule
