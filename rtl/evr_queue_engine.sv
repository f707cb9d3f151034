// =============================================================================
// evr_queue_engine.sv
// Sorted action queue, head window and SRAM sequencing
// =============================================================================

module evr_queue_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [23:0] seq_time,

    // insertion FIFO head, {time, width}
    input  logic        action_valid,
    input  logic [31:0] action_word,
    output logic        action_pop,

    // queue SRAM, port A writes and port B reads
    output logic        write_enable,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,
    output logic        read_enable,
    output logic [7:0]  read_addr,
    input  logic [31:0] read_data,

    // firing and status
    output logic        fire,
    output logic [7:0]  fire_width,
    output logic        late_set,
    output logic        conflict_set,
    output logic        overflow_set,
    output logic [8:0]  entry_count,
    output logic        active
);

    // -------------------------------------------------------------------------
    // Encodings
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        PHASE_SEARCH  = 2'd0,
        PHASE_SHIFT   = 2'd1,
        PHASE_ABANDON = 2'd2
    } phase_t;

    typedef enum logic [1:0] {
        SOURCE_FIRST   = 2'd0,
        SOURCE_SECOND  = 2'd1,
        SOURCE_PENDING = 2'd2,
        SOURCE_LANDING = 2'd3
    } source_t;

    typedef enum logic [1:0] {
        PROBE_ISSUE   = 2'd0,
        PROBE_WAIT    = 2'd1,
        PROBE_COMPARE = 2'd2,
        PROBE_FOUND   = 2'd3
    } probe_t;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    // Registers without reset: times, data and every SRAM address source
    logic [23:0] next_time;
    logic [31:0] pending_word;
    logic [31:0] window_word [2];
    logic [23:0] tail_time;
    logic [7:0]  base;
    logic [31:0] ram_word;
    logic [7:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic [31:0] bypass_word;
    logic        refill_before;
    logic        refill_equal;
    logic        refill_slot;
    logic [7:0]  lower;
    logic [7:0]  upper;
    logic [7:0]  probe;
    logic [7:0]  probe_if_before;
    logic [7:0]  probe_if_after;
    logic [7:0]  shift_read_ptr;
    logic [7:0]  shift_write_ptr;
    logic [7:0]  shift_start;
    logic [7:0]  insert_base;
    logic [7:0]  moves;
    logic [7:0]  reads_issued;
    logic [7:0]  loads_done;
    logic [7:0]  last_write;

    // Registers with reset: valid bits, counts and control
    logic        pending_valid;
    logic [1:0]  window_valid;
    logic [8:0]  count;
    logic        queue_empty;
    logic        queue_full;
    logic        drop_last;
    logic        tail_fetch;
    logic        tail_read;
    logic        tail_wait;
    logic        tail_landing;
    logic        examining;
    logic        refill_idle;
    logic        window_full;
    logic        stage1_refill;
    logic        stage1_void;
    logic        stage1_bypass;
    logic        stage1_move;
    logic        stage2_refill;
    logic        stage2_void;
    logic        stage2_bypass;
    logic        stage2_move;
    logic        stage3_check;
    logic        write_enable_q;
    logic        write_is_move;
    logic        inserting;
    phase_t      phase;
    probe_t      probe_state;
    logic [2:0]  step;
    logic        first_move_held;
    logic        full_insert;
    logic        abandon_reading;
    logic        last_write_valid;
    logic [8:0]  entry_count_q;

    // Next-state values
    logic [31:0] window_word_next [2];
    logic [1:0]  window_valid_next;
    logic [23:0] tail_time_next;
    logic [7:0]  base_next;
    logic [8:0]  count_next;
    logic signed [2:0] base_delta;
    logic signed [2:0] count_delta;
    logic [7:0]  write_addr_next;
    logic [31:0] write_data_next;
    logic        write_enable_next;
    logic        write_is_move_next;
    logic [7:0]  lower_next;
    logic [7:0]  upper_next;
    logic [7:0]  probe_next;
    logic [7:0]  probe_if_before_next;
    logic [7:0]  probe_if_after_next;
    logic [7:0]  shift_read_ptr_next;
    logic [7:0]  shift_write_ptr_next;
    logic [7:0]  shift_start_next;
    logic [7:0]  insert_base_next;
    logic [7:0]  moves_next;
    logic [7:0]  reads_issued_next;
    logic [7:0]  loads_done_next;
    logic        inserting_next;
    phase_t      phase_next;
    probe_t      probe_state_next;
    logic [2:0]  step_next;
    logic        first_move_held_next;
    logic        full_insert_next;
    logic        abandon_reading_next;
    logic        last_write_valid_next;
    logic        stage1_void_next;
    logic        stage1_bypass_next;
    logic        stage1_move_next;
    logic        stage2_void_next;
    logic        stage2_move_next;

    // -------------------------------------------------------------------------
    // Time compares
    // -------------------------------------------------------------------------

    // Times are ordered by the sign of their 24-bit difference. The sign is
    // the top bit pair against an unsigned compare of the low 23 bits, built
    // as a tree. Every time compare uses it, because an area mapping keeps
    // the depth of the tree but would ripple a subtraction.
    function automatic logic [1:0] time_order(input logic [23:0] a, input logic [23:0] b);
        logic [31:0] below;
        logic [31:0] same;
        logic        top_same;
        for (int i = 0; i < 32; i++) begin
            below[i] = (i < 23) ? (!a[i % 23] && b[i % 23]) : 1'b0;
            same[i]  = (i < 23) ? (a[i % 23] ~^ b[i % 23]) : 1'b1;
        end
        for (int width = 1; width < 32; width = width * 2) begin
            for (int i = 0; i < 32; i = i + 2 * width) begin
                below[i] = below[i + width] || (same[i + width] && below[i]);
                same[i]  = same[i + width] && same[i];
            end
        end
        top_same = (a[23] ~^ b[23]);
        return {top_same ? below[0] : !below[0], top_same && same[0]};
    endfunction

    logic [23:0] pending_time;
    logic [23:0] ram_time;
    logic [23:0] head_time;
    logic [31:0] landing_word;
    logic [23:0] landing_time;

    assign pending_time = pending_word[31:8];
    assign ram_time     = ram_word[31:8];
    assign head_time    = action_word[31:8];
    assign landing_word = stage2_bypass ? bypass_word : ram_word;
    assign landing_time = landing_word[31:8];

    // The read word against the pending action. The search uses it at once
    // to select the next probe. A refill word that lands during an insert is
    // loaded into the window first and checked one cycle later against this
    // result, registered. The compare takes the read register alone. A
    // bypassed refill meets an insert only as the second refill behind an
    // action that its check drops after a move, and that refill is cancelled.
    logic ram_before;
    logic ram_equal;

    assign {ram_before, ram_equal} = time_order(ram_time, pending_time);

    // Any landing word against a waiting action, for its window flags
    logic        landing_before;
    logic        landing_equal;

    assign {landing_before, landing_equal} = time_order(landing_time, pending_time);

    // The pending action is examined against flags registered one cycle
    // earlier, so no 24-bit compare lies between the pending register and
    // the count, base and window updates. Each flag is computed for the
    // action held in the next cycle against the value its source register
    // will hold then, including the tail and window entries written by the
    // action that leaves in the same cycle.
    logic        pending_ahead;
    logic        tail_before;
    logic        tail_equal;
    logic [1:0]  slot_before;
    logic [1:0]  slot_equal;
    logic [1:0]  slot_due;
    logic [1:0]  slot_behind;

    logic        equal_tail;
    logic        before_head;
    logic        equal_head;
    logic        before_second;
    logic        equal_second;

    assign equal_tail    = tail_equal;
    assign before_head   = !slot_before[0] && !slot_equal[0];
    assign equal_head    = slot_equal[0];
    assign before_second = !slot_before[1] && !slot_equal[1];
    assign equal_second  = slot_equal[1];

    // Due and behind against the local time of the next cycle. A new entry
    // takes the full compare. An entry already held was due or ahead in this
    // cycle, so it is behind next cycle exactly when it is due now, and due
    // when it is due now or equals the next local time.
    // The local time is an argument, so that an event-driven simulator
    // evaluates these again whenever it changes.
    function automatic logic [1:0] due_flags(input logic [23:0] entry_time, input logic [23:0] local_time);
        logic [1:0] order;
        order = time_order(entry_time, local_time);
        return {order[1] || order[0], order[1]};
    endfunction

    function automatic logic [1:0] due_step(input logic [23:0] entry_time, input logic due_now,
                                            input logic [23:0] local_time);
        return {due_now || (entry_time == local_time), due_now};
    endfunction

    logic [1:0]  due_head;
    logic [1:0]  due_first;
    logic [1:0]  due_second;
    logic [1:0]  due_pending;
    logic [1:0]  due_landing;
    logic        head_ahead_next;
    logic        pending_ahead_next;

    assign due_head           = due_flags(head_time, next_time);
    assign due_first          = due_step(window_word[0][31:8], slot_due[0], next_time);
    assign due_second         = due_step(window_word[1][31:8], slot_due[1], next_time);
    assign due_pending        = due_step(pending_time, !pending_ahead, next_time);
    assign due_landing        = due_flags(landing_time, next_time);
    assign head_ahead_next    = !due_head[1];
    assign pending_ahead_next = !due_pending[1];

    // Every entry that can be held in the next cycle against the FIFO head
    logic [1:0]  head_order_tail;
    logic [1:0]  head_order_pending;
    logic [1:0]  head_order_first;
    logic [1:0]  head_order_second;
    logic [1:0]  head_order_landing;

    assign head_order_tail    = time_order(tail_time, head_time);
    assign head_order_pending = time_order(pending_time, head_time);
    assign head_order_first   = time_order(window_word[0][31:8], head_time);
    assign head_order_second  = time_order(window_word[1][31:8], head_time);
    assign head_order_landing = time_order(landing_time, head_time);

    // -------------------------------------------------------------------------
    // Firing
    // -------------------------------------------------------------------------

    // Each window slot carries registered due and behind flags, computed
    // against the local time of the next cycle, so the fire decision starts
    // at a register
    logic       fire_late;

    assign fire       = window_valid[0] && slot_due[0];
    assign fire_late  = window_valid[0] && slot_behind[0];
    assign fire_width = window_word[0][7:0];

    // Window after the fire, before anything is added
    logic [1:0]  kept_valid;
    logic [1:0]  kept_count;

    always_comb begin
        if (fire)
            kept_valid = {1'b0, window_valid[1]};
        else
            kept_valid = window_valid;
        kept_count = {1'b0, kept_valid[0]} + {1'b0, kept_valid[1]};
    end

    // -------------------------------------------------------------------------
    // Refill and port B
    // -------------------------------------------------------------------------

    logic [1:0] window_count;
    logic [1:0] refills;
    logic       has_entries;
    logic       refill_want;
    logic       refill_issue;
    logic       front_moved;
    logic [7:0] refill_addr;
    logic       refill_clash;
    logic [7:0] first_probe;
    logic       first_probe_clash;
    logic       probe_issue;
    logic [7:0] probe_addr;
    logic       shift_read_want;
    logic       shift_read;
    logic       gap_open;

    assign window_count = {1'b0, window_valid[0]} + {1'b0, window_valid[1]};
    assign refills      = {1'b0, stage1_refill && !stage1_void}
                        + {1'b0, stage2_refill && !stage2_void};
    assign has_entries  = (window_valid != '0) || !refill_idle || !queue_empty;
    assign refill_want  = ({1'b0, window_count} + {1'b0, refills} < 3'd2) && !queue_empty;

    // An abandoned shift moves the front of the queue one place later. Once the
    // move of the entry at base has been written, its copy at base + 1 is read.
    logic [8:0] last_write_offset;
    logic [8:0] base_offset;

    assign last_write_offset = {1'b0, last_write - insert_base};
    assign base_offset       = {1'b0, base - insert_base};
    assign front_moved       = inserting && (phase == PHASE_ABANDON) && last_write_valid
                             && (last_write_offset <= base_offset + 9'd1);
    assign refill_addr       = base + {7'd0, front_moved};

    // Port B never reads the word that port A writes in the same cycle. The
    // write data is carried to the window instead, in a register that holds
    // for one carried refill at a time. A refill is held for one cycle when
    // a write meets a carried refill, so the address compare stays off the
    // base and count updates.
    assign refill_clash = write_enable_q && (refill_addr == write_addr_q);
    assign refill_issue = refill_want && !(write_enable_q && stage1_bypass);

    // First probe, read ahead in the cycle the action is examined
    logic [8:0] last_index;

    assign last_index        = count - 9'd1;
    assign first_probe       = base + last_index[8:1];
    assign first_probe_clash = write_enable_q && (first_probe == write_addr_q);

    assign probe_issue = inserting && (phase == PHASE_SEARCH)
                       && ((probe_state == PROBE_ISSUE)
                        || (probe_state == PROBE_COMPARE && step != 3'd7 && !ram_equal));
    assign probe_addr  = (probe_state == PROBE_COMPARE)
                       ? (ram_before ? probe_if_before : probe_if_after)
                       : probe;

    assign gap_open = (shift_read_ptr + 8'd1 != base) && (shift_read_ptr + 8'd2 != base);

    always_comb begin
        shift_read_want = 1'b0;
        if (inserting) begin
            case (phase)
                PHASE_SEARCH: begin
                    if (probe_state == PROBE_WAIT && step == 3'd6)
                        shift_read_want = (reads_issued == 8'd0);
                    else if (probe_state == PROBE_WAIT && step == 3'd7)
                        shift_read_want = (reads_issued <= 8'd1);
                    else if (probe_state == PROBE_COMPARE && step == 3'd7)
                        shift_read_want = (reads_issued <= 8'd2);
                end
                PHASE_SHIFT:   shift_read_want = (reads_issued < moves);
                PHASE_ABANDON: shift_read_want = abandon_reading && gap_open;
                default:       shift_read_want = 1'b0;
            endcase
        end
    end

    // Refill first, then the search, then the shift
    always_comb begin
        shift_read = 1'b0;
        if (refill_want) begin
            read_addr   = refill_addr;
            read_enable = !refill_clash;
        end else if (probe_issue) begin
            read_addr   = probe_addr;
            read_enable = 1'b1;
        end else if (shift_read_want) begin
            read_addr   = shift_read_ptr;
            read_enable = 1'b1;
            shift_read  = 1'b1;
        end else if (tail_read) begin
            read_addr   = base - 8'd1;
            read_enable = 1'b1;
        end else begin
            read_addr   = first_probe;
            read_enable = pending_valid && !inserting && !first_probe_clash;
        end
    end

    assign write_enable = write_enable_q;
    assign write_addr   = write_addr_q;
    assign write_data   = write_data_q;

    // -------------------------------------------------------------------------
    // Queue engine
    // -------------------------------------------------------------------------

    logic        landing;
    logic        refill_check;
    logic        window_take;
    logic        other_in_flight;
    logic        stage2_live;
    logic        action_held;
    logic        pending_done;
    logic        insert_end;
    logic        void_other;
    logic        check_dropped;
    logic [1:0]  add_count;
    logic        tail_from_pending;
    logic        compare_done;
    logic        tail_fetch_start;
    logic        move_load;
    logic        release_first;
    logic        refill_counted;
    logic        final_ready;
    logic        moves_nonzero;

    assign action_held  = inserting && (phase != PHASE_ABANDON);
    assign refill_check = stage3_check && action_held;
    assign stage2_live  = stage2_refill && !stage2_void;
    assign landing      = stage2_live && !void_other;
    assign other_in_flight = (stage1_refill && !stage1_void) || stage2_live;
    assign refill_counted  = refill_issue && !(void_other && !other_in_flight);

    // The lower search bound follows base. Both outcomes of the probe
    // compare are formed ahead of it.
    logic       follow_base;
    logic [7:0] lower_kept;
    logic [7:0] lower_if_before;

    assign follow_base     = refill_counted && inserting && (phase == PHASE_SEARCH);
    assign lower_kept      = (follow_base && lower == base) ? base + 8'd1 : lower;
    assign lower_if_before = (follow_base && probe + 8'd1 == base) ? base + 8'd1 : probe + 8'd1;

    // Moves left by the last search step, tested before the compare settles
    assign moves_nonzero = ram_before ? (shift_start != probe + 8'd1) : (shift_start != probe);
    assign final_ready  = inserting && (phase == PHASE_SHIFT) && (loads_done == moves)
                        && (refills == '0) && !refill_want && !stage3_check;

    // Window entry of the pending action. Where it goes depends on registers
    // alone, and only the final decision selects the pending word.
    logic pending_conflict;
    logic pending_latest;
    logic sram_idle;
    logic enter_straight;
    logic enter_prepend;
    logic enter_before_one;
    logic enter_window;
    logic enter_first;

    assign pending_conflict = (window_valid[0] && equal_head) || (window_valid[1] && equal_second)
                            || (has_entries && equal_tail);
    assign pending_latest   = !has_entries || tail_before;
    assign sram_idle        = queue_empty && refill_idle;
    assign enter_straight   = pending_latest && sram_idle && !window_full;
    assign enter_prepend    = !pending_latest && window_full && before_second && !fire;
    assign enter_before_one = !pending_latest && !window_full && sram_idle && !fire;
    assign enter_window     = examining && pending_ahead && !pending_conflict
                            && (enter_straight || enter_prepend || enter_before_one);
    assign enter_first      = (enter_straight && !kept_valid[0]) || (enter_prepend && before_head)
                            || enter_before_one;

    // An action that is not dropped, appended or taken into the window
    // starts an insert
    logic insert_start;

    assign insert_start = examining && pending_ahead && !pending_conflict && !pending_latest
                        && window_full && !before_second;

    always_comb begin
        pending_done          = 1'b0;
        insert_end            = 1'b0;
        window_take           = 1'b0;
        add_count             = 2'd0;
        tail_from_pending     = 1'b0;
        compare_done          = 1'b0;
        tail_fetch_start      = 1'b0;
        move_load             = 1'b0;
        release_first         = 1'b0;
        late_set              = fire_late;
        conflict_set          = 1'b0;
        overflow_set          = 1'b0;

        tail_time_next        = tail_time;
        base_delta            = '0;
        count_delta           = '0;
        write_enable_next     = 1'b0;
        write_is_move_next    = 1'b0;
        write_addr_next       = write_addr_q;
        write_data_next       = write_data_q;
        lower_next            = lower_kept;
        upper_next            = upper;
        probe_next            = probe;
        probe_if_before_next  = probe_if_before;
        probe_if_after_next   = probe_if_after;
        shift_read_ptr_next   = shift_read_ptr;
        shift_write_ptr_next  = shift_write_ptr;
        shift_start_next      = shift_start;
        insert_base_next      = insert_base;
        moves_next            = moves;
        reads_issued_next     = reads_issued;
        loads_done_next       = loads_done;
        inserting_next        = inserting;
        phase_next            = phase;
        probe_state_next      = probe_state;
        step_next             = step;
        first_move_held_next  = first_move_held;
        full_insert_next      = full_insert;
        abandon_reading_next  = abandon_reading;
        last_write_valid_next = last_write_valid;
        stage2_move_next      = stage1_move;
        stage1_move_next      = shift_read;

        // Refill landing
        if (landing)
            add_count = 2'd1;

        // Refill landed during an insert, checked against the held action
        if (refill_check) begin
            if (refill_equal) begin
                conflict_set = 1'b1;
                insert_end   = 1'b1;
            end else if (!refill_before && !pending_ahead) begin
                late_set   = 1'b1;
                insert_end = 1'b1;
            end else if (!refill_before) begin
                // The pending action is earlier and takes the refilled slot.
                // From slot 1 the word goes back in front of base. From slot 0
                // it moves to slot 1 and the other refill is cancelled.
                insert_end  = 1'b1;
                window_take = 1'b1;
                if (refill_slot) begin
                    base_delta  = base_delta - 3'sd1;
                    count_delta = count_delta + 3'sd1;
                end
            end
        end

        // Search
        if (inserting && phase == PHASE_SEARCH) begin
            case (probe_state)
                PROBE_ISSUE: begin
                    if (!refill_want)
                        probe_state_next = PROBE_WAIT;
                end
                PROBE_WAIT: begin
                    probe_state_next     = PROBE_COMPARE;
                    probe_if_before_next = probe + 8'd1 + ((upper - probe - 8'd1) >> 1);
                    probe_if_after_next  = lower + ((probe - lower) >> 1);
                end
                PROBE_FOUND: begin
                    conflict_set = 1'b1;
                    insert_end   = 1'b1;
                end
                default: begin
                    // An equal entry ends the insert one cycle later, which
                    // keeps the compare off the wide end-of-insert updates
                    if (ram_equal) begin
                        probe_state_next = PROBE_FOUND;
                    end else begin
                        if (ram_before)
                            lower_next = lower_if_before;
                        else
                            upper_next = probe;
                        probe_next = ram_before ? probe_if_before : probe_if_after;
                        if (step == 3'd7) begin
                            compare_done = 1'b1;
                            phase_next   = PHASE_SHIFT;
                            moves_next   = ram_before ? shift_start - probe - 8'd1
                                                      : shift_start - probe;
                        end else begin
                            step_next        = step + 3'd1;
                            probe_state_next = refill_want ? PROBE_ISSUE : PROBE_WAIT;
                        end
                    end
                end
            endcase
        end

        // Shift reads
        if (shift_read) begin
            shift_read_ptr_next = shift_read_ptr - 8'd1;
            reads_issued_next   = reads_issued + 8'd1;
            if (phase == PHASE_ABANDON && shift_read_ptr == base)
                abandon_reading_next = 1'b0;
        end else if (phase == PHASE_ABANDON && !gap_open) begin
            abandon_reading_next = 1'b0;
        end

        // Late at the final write
        if (final_ready && !insert_end && !pending_ahead) begin
            late_set   = 1'b1;
            insert_end = 1'b1;
        end

        // Shift data into the write register
        if (stage2_move && inserting && !insert_end) begin
            if (phase == PHASE_SEARCH) begin
                first_move_held_next = 1'b1;
                write_addr_next      = shift_write_ptr;
                write_data_next      = ram_word;
            end else if (phase == PHASE_ABANDON || loads_done < moves) begin
                move_load = 1'b1;
            end
        end

        if (compare_done && first_move_held && !insert_end) begin
            first_move_held_next = 1'b0;
            if (moves_nonzero)
                release_first = 1'b1;
        end

        // Shift moves
        if (release_first || move_load) begin
            write_enable_next    = 1'b1;
            write_is_move_next   = 1'b1;
            shift_write_ptr_next = shift_write_ptr - 8'd1;
            loads_done_next      = loads_done + 8'd1;
            if (move_load) begin
                write_addr_next = shift_write_ptr;
                write_data_next = ram_word;
            end
        end

        // The queue was full when the insert started, so the first move has
        // overwritten the latest entry. One cycle later the tail takes the
        // moved entry and the count drops by one.
        if (drop_last) begin
            overflow_set   = 1'b1;
            count_delta    = count_delta - 3'sd1;
            tail_time_next = write_data_q[31:8];
        end

        // Entry before the dropped tail of a full prepend
        if (tail_landing)
            tail_time_next = ram_time;

        // Final write of the pending action
        if (final_ready && !insert_end) begin
            write_enable_next  = 1'b1;
            write_is_move_next = 1'b0;
            write_addr_next    = shift_write_ptr;
            write_data_next    = pending_word;
            inserting_next     = 1'b0;
            pending_done       = 1'b1;
            if (full_insert && moves == 8'd0) begin
                overflow_set   = 1'b1;
                tail_time_next    = pending_time;
                tail_from_pending = 1'b1;
            end else begin
                count_delta = count_delta + 3'sd1;
            end
        end

        // End of an insert. Once a move has been written the shift runs on to
        // base and base then steps past the duplicate it leaves.
        if (insert_end) begin
            pending_done = 1'b1;
            stage1_move_next = 1'b0;
            stage2_move_next = 1'b0;
            if (loads_done == 8'd0) begin
                inserting_next       = 1'b0;
                first_move_held_next = 1'b0;
                write_enable_next    = 1'b0;
            end else begin
                phase_next           = PHASE_ABANDON;
                abandon_reading_next = 1'b1;
                shift_read_ptr_next  = shift_write_ptr - 8'd1;
            end
        end

        // Abandoned shift complete
        if (inserting && phase == PHASE_ABANDON && !abandon_reading
            && !stage1_move && !stage2_move) begin
            base_delta     = base_delta + 3'sd1;
            inserting_next = 1'b0;
        end

        // Refill issue, or its cancellation when both slots were taken
        if (refill_counted) begin
            base_delta = base_delta + 3'sd1;
            count_delta = count_delta - 3'sd1;
        end
        if (void_other && other_in_flight) begin
            base_delta = base_delta - 3'sd1;
            count_delta = count_delta + 3'sd1;
        end


        // Action from the insertion FIFO
        if (examining) begin
            if (!pending_ahead) begin
                late_set     = 1'b1;
                pending_done = 1'b1;
            end else if (pending_conflict) begin
                conflict_set = 1'b1;
                pending_done = 1'b1;
            end else if (pending_latest) begin
                if (enter_straight) begin
                    // Latest entry and the SRAM part empty: straight into the window
                    tail_time_next    = pending_time;
                    tail_from_pending = 1'b1;
                    pending_done      = 1'b1;
                end else if (queue_full) begin
                    overflow_set = 1'b1;
                    pending_done = 1'b1;
                end else begin
                    write_enable_next = 1'b1;
                    write_addr_next   = base + count[7:0];
                    write_data_next   = pending_word;
                    count_delta       = count_delta + 3'sd1;
                    tail_time_next    = pending_time;
                    tail_from_pending = 1'b1;
                    pending_done      = 1'b1;
                end
            end else if (window_full && before_second) begin
                // Earlier than window entry 1: the displaced entry goes in front of base
                if (!fire) begin
                    pending_done      = 1'b1;
                    write_enable_next = 1'b1;
                    write_addr_next   = base - 8'd1;
                    write_data_next   = window_word[1];
                    base_delta        = base_delta - 3'sd1;
                    // In a full queue base - 1 is the tail slot, so the write
                    // drops the tail. The entry before it is read in the next
                    // cycle and loaded into the tail register two cycles later.
                    if (queue_full) begin
                        overflow_set     = 1'b1;
                        tail_fetch_start = 1'b1;
                    end else begin
                        count_delta = count_delta + 3'sd1;
                    end
                end
            end else if (insert_start) begin
                inserting_next        = 1'b1;
                phase_next            = PHASE_SEARCH;
                probe_state_next      = (refill_want || first_probe_clash) ? PROBE_ISSUE : PROBE_WAIT;
                step_next             = 3'd0;
                lower_next            = base;
                upper_next            = base + last_index[7:0];
                probe_next            = first_probe;
                insert_base_next      = base;
                full_insert_next      = count[8];
                shift_read_ptr_next   = count[8] ? base + last_index[7:0] - 8'd1 : base + last_index[7:0];
                shift_write_ptr_next  = count[8] ? base + last_index[7:0] : base + count[7:0];
                shift_start_next      = count[8] ? base + last_index[7:0] : base + count[7:0];
                reads_issued_next     = 8'd0;
                loads_done_next       = 8'd0;
                first_move_held_next  = 1'b0;
                last_write_valid_next = 1'b0;
            end else if (enter_before_one) begin
                // One entry in the window, which is the tail
                pending_done = 1'b1;
            end
        end

        if (write_enable_q && write_is_move && inserting)
            last_write_valid_next = 1'b1;
    end

    // Every change of base and count is a step of one. The steps of a cycle
    // sum to -1 to +2 for base (a refill and the end of an abandoned shift)
    // and to -2 to +1 for the count (a refill and a dropped last entry). The
    // delta selects among sums formed from the registers, which keeps the
    // adders off the decision path.
    always_comb begin
        case (base_delta)
            -3'sd1:  base_next = base - 8'd1;
            3'sd1:   base_next = base + 8'd1;
            3'sd2:   base_next = base + 8'd2;
            default: base_next = base;
        endcase
    end

    // Empty and full after the update, each from a compare of the count
    // register with the value that the step takes to 0 or 256
    logic queue_empty_next;
    logic queue_full_next;

    always_comb begin
        case (count_delta)
            3'sd0:   queue_empty_next = (count == 9'd0);
            -3'sd1:  queue_empty_next = (count == 9'd1);
            -3'sd2:  queue_empty_next = (count == 9'd2);
            default: queue_empty_next = 1'b0;
        endcase
        case (count_delta)
            3'sd0:   queue_full_next = (count == 9'd256);
            3'sd1:   queue_full_next = (count == 9'd255);
            default: queue_full_next = 1'b0;
        endcase
    end

    always_comb begin
        case (count_delta)
            -3'sd2:  count_next = count - 9'd2;
            -3'sd1:  count_next = count - 9'd1;
            3'sd1:   count_next = count + 9'd1;
            default: count_next = count;
        endcase
    end

    // Window update: the fire removes entry 0 and a refill fills from the
    // front. The pending action is laid over that in a last select.
    source_t    slot_source [2];
    logic [1:0] slot_valid;

    always_comb begin
        if (window_take && refill_slot && fire) begin
            slot_valid     = 2'b01;
            slot_source[0] = SOURCE_PENDING;
            slot_source[1] = SOURCE_LANDING;
        end else if (window_take && refill_slot) begin
            slot_valid     = 2'b11;
            slot_source[0] = SOURCE_FIRST;
            slot_source[1] = SOURCE_PENDING;
        end else if (window_take) begin
            slot_valid     = 2'b11;
            slot_source[0] = SOURCE_PENDING;
            slot_source[1] = SOURCE_FIRST;
        end else begin
            slot_source[0] = kept_valid[0] ? (fire ? SOURCE_SECOND : SOURCE_FIRST) : SOURCE_LANDING;
            slot_source[1] = kept_valid[1] ? SOURCE_SECOND : SOURCE_LANDING;
            slot_valid     = (kept_count + add_count >= 2'd2) ? 2'b11
                           : ((kept_count + add_count == 2'd1) ? 2'b01 : 2'b00);
        end
    end

    assign window_valid_next = !enter_window ? slot_valid
                             : ((enter_straight && !kept_valid[0]) ? 2'b01 : 2'b11);

    // Compare flags of the action held in the next cycle
    logic [1:0] source_before;
    logic [1:0] source_equal;
    logic [1:0] source_before_first;
    logic [1:0] source_before_second;
    logic [1:0] source_before_pending;
    logic [1:0] source_before_landing;
    logic [1:0] slot_before_next;
    logic [1:0] slot_equal_next;
    logic [1:0] slot_due_next;
    logic [1:0] slot_behind_next;

    always_comb begin
        if (action_pop) begin
            source_before_first   = head_order_first;
            source_before_second  = head_order_second;
            source_before_landing = head_order_landing;
        end else begin
            source_before_first   = {slot_before[0], slot_equal[0]};
            source_before_second  = {slot_before[1], slot_equal[1]};
            source_before_landing = {landing_before, landing_equal};
        end
        source_before_pending = head_order_pending;
    end

    // Each slot word packed with its four flags {before, equal, due, behind}
    logic [35:0] slot_take [2];
    logic [35:0] first_take;
    logic [35:0] pending_take;
    logic [35:0] entered_second;

    assign first_take   = {window_word[0], source_before_first, due_first};
    assign pending_take = {pending_word, source_before_pending, due_pending};

    for (genvar i = 0; i < 2; i++) begin : gen_slot
        always_comb begin
            case (slot_source[i])
                SOURCE_FIRST:   slot_take[i] = first_take;
                SOURCE_SECOND:  slot_take[i] = {window_word[1], source_before_second, due_second};
                SOURCE_PENDING: slot_take[i] = pending_take;
                default:        slot_take[i] = {landing_word, source_before_landing, due_landing};
            endcase
        end
    end

    assign entered_second = enter_first ? first_take : pending_take;

    always_comb begin
        {window_word_next[0], source_before[0], source_equal[0], slot_due_next[0], slot_behind_next[0]}
            = (enter_window && enter_first) ? pending_take : slot_take[0];
        {window_word_next[1], source_before[1], source_equal[1], slot_due_next[1], slot_behind_next[1]}
            = enter_window ? entered_second : slot_take[1];
    end

    assign slot_before_next = source_before;
    assign slot_equal_next  = source_equal;

    // The tail changes under a waiting action only through that action
    logic tail_before_next;
    logic tail_equal_next;
    logic pending_ahead_flag_next;

    always_comb begin
        tail_before_next        = tail_before;
        tail_equal_next         = tail_equal;
        pending_ahead_flag_next = pending_ahead_next;
        if (tail_landing) begin
            tail_before_next = ram_before;
            tail_equal_next  = ram_equal;
        end
        if (action_pop) begin
            pending_ahead_flag_next = head_ahead_next;
            if (tail_from_pending) begin
                tail_before_next = head_order_pending[1];
                tail_equal_next  = head_order_pending[0];
            end else begin
                tail_before_next = head_order_tail[1];
                tail_equal_next  = head_order_tail[0];
            end
        end
    end

    // No action is taken in the cycle in which the tail takes the moved
    // entry of a full queue, because its flags are formed against the tail.
    // While the tail is fetched after a full prepend, no action is taken or
    // examined.
    logic tail_fetch_next;

    assign tail_fetch_next = tail_fetch_start || tail_read || tail_wait;
    assign action_pop      = action_valid && (!pending_valid || pending_done) && !drop_last && !tail_fetch;

    // Copies of state that the pending rules read, registered apart from
    // the originals to keep their wide fanout off the decision
    logic pending_valid_next;

    assign pending_valid_next = (!pending_valid || pending_done) ? action_pop : pending_valid;

    // The other refill is cancelled when the held action and the refilled
    // word take both slots, and when the check drops the action after a move,
    // because that refill read behind the moved entry. A landing one is
    // dropped, one in flight is tagged.
    assign check_dropped      = refill_check && (refill_equal || (!refill_before && !pending_ahead));
    assign void_other         = (window_take || (check_dropped && loads_done != 8'd0)) && !refill_slot;
    assign stage1_void_next   = refill_issue && void_other && !other_in_flight;
    assign stage1_bypass_next = refill_issue && refill_clash;
    assign stage2_void_next   = stage1_void || (stage1_refill && void_other && !stage2_live);

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid    <= 1'b0;
            window_valid     <= 2'b00;
            count            <= '0;
            stage1_refill    <= 1'b0;
            stage1_void      <= 1'b0;
            stage1_bypass    <= 1'b0;
            stage1_move      <= 1'b0;
            stage2_refill    <= 1'b0;
            stage2_void      <= 1'b0;
            stage2_bypass    <= 1'b0;
            stage2_move      <= 1'b0;
            stage3_check     <= 1'b0;
            write_enable_q   <= 1'b0;
            write_is_move    <= 1'b0;
            inserting        <= 1'b0;
            phase            <= PHASE_SEARCH;
            probe_state      <= PROBE_ISSUE;
            step             <= '0;
            first_move_held  <= 1'b0;
            full_insert      <= 1'b0;
            abandon_reading  <= 1'b0;
            last_write_valid <= 1'b0;
            entry_count_q    <= '0;
            queue_empty      <= 1'b1;
            queue_full       <= 1'b0;
            drop_last        <= 1'b0;
            tail_fetch       <= 1'b0;
            tail_read        <= 1'b0;
            tail_wait        <= 1'b0;
            tail_landing     <= 1'b0;
            examining        <= 1'b0;
            refill_idle      <= 1'b1;
            window_full      <= 1'b0;
        end else begin
            pending_valid    <= pending_valid_next;
            window_valid     <= window_valid_next;
            count            <= count_next;
            queue_empty      <= queue_empty_next;
            queue_full       <= queue_full_next;
            drop_last        <= (release_first || move_load) && full_insert && (loads_done == 8'd0);
            tail_fetch       <= tail_fetch_next;
            tail_read        <= tail_fetch_start;
            tail_wait        <= tail_read;
            tail_landing     <= tail_wait;
            examining        <= pending_valid_next && !inserting_next && !tail_fetch_next;
            refill_idle      <= !(refill_issue && !stage1_void_next) && !(stage1_refill && !stage2_void_next);
            window_full      <= (window_valid_next == 2'b11);
            stage1_refill    <= refill_issue;
            stage1_void      <= stage1_void_next;
            stage1_bypass    <= stage1_bypass_next;
            stage1_move      <= stage1_move_next;
            stage2_refill    <= stage1_refill;
            stage2_void      <= stage2_void_next;
            stage2_bypass    <= stage1_bypass;
            stage2_move      <= stage2_move_next;
            stage3_check     <= landing && action_held;
            write_enable_q   <= write_enable_next;
            write_is_move    <= write_is_move_next;
            inserting        <= inserting_next;
            phase            <= phase_next;
            probe_state      <= probe_state_next;
            step             <= step_next;
            first_move_held  <= first_move_held_next;
            full_insert      <= full_insert_next;
            abandon_reading  <= abandon_reading_next;
            last_write_valid <= last_write_valid_next;
            entry_count_q    <= {7'd0, window_count} + {7'd0, refills} + count;
        end
    end

    // The read register takes DOUT with no logic in between
    always_ff @(posedge clk) begin
        ram_word <= read_data;
    end

    always_ff @(posedge clk) begin
        next_time     <= seq_time + 24'd1;
        base          <= base_next;
        pending_ahead <= pending_ahead_flag_next;
        tail_before   <= tail_before_next;
        tail_equal    <= tail_equal_next;
        slot_before   <= slot_before_next;
        slot_equal    <= slot_equal_next;
        slot_due      <= slot_due_next;
        slot_behind   <= slot_behind_next;
        refill_before <= ram_before;
        refill_equal  <= ram_equal;
        refill_slot   <= kept_valid[0];
    end

    // -------------------------------------------------------------------------
    // Gated registers
    // -------------------------------------------------------------------------

    logic window_load;
    logic pending_load;
    logic tail_load;
    logic write_load;
    logic bypass_load;
    logic insert_load;
    logic window_clk;
    logic pending_clk;
    logic tail_clk;
    logic write_clk;
    logic bypass_clk;
    logic insert_clk;

    // A window word changes only on a fire, a refill landing or a take of
    // the pending action. In any other cycle it keeps its word, or its slot
    // is left empty and nothing reads it.
    assign window_load  = fire || stage2_live || window_take || enter_window;
    assign pending_load = action_pop;
    assign tail_load    = drop_last || tail_landing || tail_from_pending;
    assign write_load   = examining || inserting;
    assign bypass_load  = stage1_bypass_next;
    assign insert_load  = inserting || insert_start;

    // Head window
    evr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (window_load) begin
            window_word[0] <= window_word_next[0];
            window_word[1] <= window_word_next[1];
        end
    end

    // Pending action
    evr_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (pending_load)
            pending_word <= action_word;
    end

    // Tail
    evr_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        if (tail_load)
            tail_time <= tail_time_next;
    end

    // Write register, which holds outside an examined action or an insert
    evr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (write_load) begin
            write_addr_q <= write_addr_next;
            write_data_q <= write_data_next;
        end
    end

    // Carry register. It loads only for a carried refill, because nothing
    // else reads it.
    evr_clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (bypass_load),
        .test_enable (scan_en),
        .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        if (bypass_load)
            bypass_word <= write_data_q;
    end

    // Search and shift state, which holds outside an insert
    evr_clock_gate u_insert_gate (
        .clk         (clk),
        .enable      (insert_load),
        .test_enable (scan_en),
        .gated_clk   (insert_clk)
    );

    always_ff @(posedge insert_clk) begin
        if (insert_load) begin
            lower           <= lower_next;
            upper           <= upper_next;
            probe           <= probe_next;
            probe_if_before <= probe_if_before_next;
            probe_if_after  <= probe_if_after_next;
            shift_read_ptr  <= shift_read_ptr_next;
            shift_write_ptr <= shift_write_ptr_next;
            shift_start     <= shift_start_next;
            insert_base     <= insert_base_next;
            moves           <= moves_next;
            reads_issued    <= reads_issued_next;
            loads_done      <= loads_done_next;
        end
        // Moves are written only during an insert, so last_write keeps its
        // own load condition under this gate
        if (write_enable_q && write_is_move)
            last_write <= write_addr_q;
    end

    assign entry_count = entry_count_q;
    assign active      = pending_valid || (window_valid != '0) || stage1_refill || stage2_refill
                       || stage3_check || stage1_move || stage2_move || (count != '0) || inserting || write_enable_q;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n)
        !(read_enable && write_enable_q && read_addr == write_addr_q))
        else $error("queue SRAM read and write of one address in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(pending_valid && !inserting && !pending_done && !tail_landing && tail_time_next != tail_time))
        else $error("tail changed under a waiting action");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(action_pop && !tail_from_pending && tail_time_next != tail_time))
        else $error("tail changed by a move while the FIFO head is taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(landing && action_held && stage2_bypass))
        else $error("bypassed refill compared with a pending insert");

    assert property (@(posedge clk) disable iff (!rst_n)
        base_delta >= -3'sd1 && base_delta <= 3'sd2 && count_delta >= -3'sd2 && count_delta <= 3'sd1)
        else $error("base or count step out of range");

    assert property (@(posedge clk) disable iff (!rst_n)
        examining == (pending_valid && !inserting && !tail_fetch) && refill_idle == (refills == 2'd0)
        && window_full == (window_valid == 2'b11))
        else $error("copy of the engine state differs from the state");

    assert property (@(posedge clk) disable iff (!rst_n)
        queue_empty == (count == 9'd0) && queue_full == (count == 9'd256))
        else $error("empty or full flag differs from the count");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(tail_read && (refill_want || probe_issue || shift_read_want || !queue_full)))
        else $error("tail read of a full prepend without port B or a full queue");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(tail_landing && (inserting || drop_last)))
        else $error("tail fetched while another update of the tail can occur");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(window_take && fire && !refill_slot))
        else $error("refilled word fired while the held action is earlier");

    // Gated registers
    assert property (@(posedge clk) disable iff (!rst_n)
        !(!window_load && ((window_valid_next[0] && window_word_next[0] != window_word[0])
                        || (window_valid_next[1] && window_word_next[1] != window_word[1]))))
        else $error("window word changed with its gate closed");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(!tail_load && tail_time_next != tail_time))
        else $error("tail changed with its gate closed");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(!write_load && (write_addr_next != write_addr_q || write_data_next != write_data_q)))
        else $error("write register changed with its gate closed");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(!insert_load && ({lower_next, upper_next, probe_next, probe_if_before_next, probe_if_after_next,
                            shift_read_ptr_next, shift_write_ptr_next, shift_start_next, insert_base_next,
                            moves_next, reads_issued_next, loads_done_next}
                        != {lower, upper, probe, probe_if_before, probe_if_after,
                            shift_read_ptr, shift_write_ptr, shift_start, insert_base,
                            moves, reads_issued, loads_done}
                         || (write_enable_q && write_is_move))))
        else $error("search or shift state changed with its gate closed");

endmodule
