// =============================================================================
// evr_queue_engine.sv
// Sorted action queue, head window and SRAM sequencing
// =============================================================================

module evr_queue_engine (
    input  logic        clk,
    input  logic        rst_n,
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
        PROBE_ISSUE   = 2'd0,
        PROBE_WAIT    = 2'd1,
        PROBE_COMPARE = 2'd2
    } probe_t;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    // Registers without reset: times, data and every SRAM address source
    logic [23:0] now_time;
    logic [31:0] pending_word;
    logic [31:0] window_word [2];
    logic [23:0] tail_time;
    logic [7:0]  base;
    logic [31:0] ram_word;
    logic [7:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic [31:0] bypass_word [2];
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
    logic        stage1_refill;
    logic        stage1_void;
    logic        stage1_bypass;
    logic        stage1_move;
    logic        stage2_refill;
    logic        stage2_void;
    logic        stage2_bypass;
    logic        stage2_move;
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
    logic        stage1_refill_next;
    logic        stage1_void_next;
    logic        stage1_bypass_next;
    logic        stage1_move_next;
    logic        stage2_void_next;
    logic        stage2_move_next;

    // -------------------------------------------------------------------------
    // Time compares
    // -------------------------------------------------------------------------

    // Times are ordered by the sign of their 24-bit difference
    logic [23:0] pending_time;
    logic [23:0] ram_time;
    logic [23:0] diff_now;
    logic [23:0] diff_tail;
    logic [23:0] diff_head;
    logic [23:0] diff_second;
    logic [23:0] diff_fire;
    logic [23:0] diff_ram;

    assign pending_time = pending_word[31:8];
    assign ram_time     = ram_word[31:8];

    assign diff_now    = pending_time - now_time;
    assign diff_tail   = tail_time - pending_time;
    assign diff_head   = pending_time - window_word[0][31:8];
    assign diff_second = pending_time - window_word[1][31:8];
    assign diff_fire   = window_word[0][31:8] - now_time;
    assign diff_ram    = ram_time - pending_time;

    logic pending_ahead;
    logic equal_tail;
    logic before_head;
    logic equal_head;
    logic before_second;
    logic equal_second;
    logic ram_before;
    logic ram_equal;

    assign pending_ahead = !diff_now[23] && (diff_now != '0);
    assign equal_tail    = (diff_tail == '0);
    assign before_head   = diff_head[23];
    assign equal_head    = (diff_head == '0);
    assign before_second = diff_second[23];
    assign equal_second  = (diff_second == '0);
    assign ram_before    = diff_ram[23];
    assign ram_equal     = (diff_ram == '0);

    // -------------------------------------------------------------------------
    // Firing
    // -------------------------------------------------------------------------

    logic fire_late;

    assign fire       = window_valid[0] && (diff_fire[23] || diff_fire == '0);
    assign fire_late  = window_valid[0] && diff_fire[23];
    assign fire_width = window_word[0][7:0];

    // Window after the fire, before anything is added
    logic [1:0]  kept_valid;
    logic [31:0] kept_word [2];
    logic [1:0]  kept_count;
    logic [1:0]  free_slots;

    always_comb begin
        if (fire) begin
            kept_valid  = {1'b0, window_valid[1]};
            kept_word[0] = window_word[1];
        end else begin
            kept_valid  = window_valid;
            kept_word[0] = window_word[0];
        end
        kept_word[1] = window_word[1];
        kept_count   = {1'b0, kept_valid[0]} + {1'b0, kept_valid[1]};
        free_slots   = 2'd2 - kept_count;
    end

    // -------------------------------------------------------------------------
    // Refill and port B
    // -------------------------------------------------------------------------

    logic [1:0] window_count;
    logic [1:0] refills;
    logic       has_entries;
    logic       refill_issue;
    logic       front_moved;
    logic [7:0] refill_addr;
    logic       refill_bypass;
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
    assign has_entries  = (window_valid != '0) || (refills != '0) || (count != '0);
    assign refill_issue = ({1'b0, window_count} + {1'b0, refills} < 3'd2) && (count != '0);

    // An abandoned shift moves the front of the queue one place later. Once the
    // move of the entry at base has been written, its copy at base + 1 is read.
    logic [8:0] last_write_offset;
    logic [8:0] base_offset;

    assign last_write_offset = {1'b0, last_write - insert_base};
    assign base_offset       = {1'b0, base - insert_base};
    assign front_moved       = inserting && (phase == PHASE_ABANDON) && last_write_valid
                             && (last_write_offset <= base_offset + 9'd1);
    assign refill_addr       = base + {7'd0, front_moved};

    // Port B never reads the word that port A writes in the same cycle
    assign refill_bypass = write_enable_q && (refill_addr == write_addr_q);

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
        if (refill_issue) begin
            read_addr   = refill_addr;
            read_enable = !refill_bypass;
        end else if (probe_issue) begin
            read_addr   = probe_addr;
            read_enable = 1'b1;
        end else if (shift_read_want) begin
            read_addr   = shift_read_ptr;
            read_enable = 1'b1;
            shift_read  = 1'b1;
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
    logic [31:0] landing_word;
    logic        action_held;
    logic        pending_done;
    logic        insert_end;
    logic        void_other;
    logic [1:0]  add_count;
    logic [31:0] add_word [2];
    logic        window_direct;
    logic [31:0] window_direct_word [2];
    logic        compare_done;
    logic        move_load;
    logic        release_first;
    logic        refill_counted;
    logic        final_ready;

    assign landing      = stage2_refill && !stage2_void;
    assign landing_word = stage2_bypass ? bypass_word[1] : ram_word;
    assign action_held  = inserting && (phase != PHASE_ABANDON);
    assign final_ready  = inserting && (phase == PHASE_SHIFT) && (loads_done == moves)
                        && (refills == '0) && !refill_issue;

    always_comb begin
        pending_done          = 1'b0;
        insert_end            = 1'b0;
        void_other            = 1'b0;
        add_count             = 2'd0;
        add_word[0]           = landing_word;
        add_word[1]           = landing_word;
        window_direct         = 1'b0;
        window_direct_word[0] = window_word[0];
        window_direct_word[1] = window_word[1];
        compare_done          = 1'b0;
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
        lower_next            = lower;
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
        if (landing) begin
            if (action_held && !ram_before && !ram_equal && pending_ahead) begin
                // The pending action is earlier and takes the window slot
                insert_end  = 1'b1;
                add_word[0] = pending_word;
                add_word[1] = landing_word;
                if (free_slots == 2'd2) begin
                    add_count  = 2'd2;
                    void_other = 1'b1;
                end else begin
                    add_count = 2'd1;
                    base_delta = base_delta - 3'sd1;
                    count_delta = count_delta + 3'sd1;
                end
            end else begin
                add_count = 2'd1;
                if (action_held && ram_equal) begin
                    conflict_set = 1'b1;
                    insert_end   = 1'b1;
                end else if (action_held && !ram_before) begin
                    late_set   = 1'b1;
                    insert_end = 1'b1;
                end
            end
        end

        // Search
        if (inserting && phase == PHASE_SEARCH) begin
            case (probe_state)
                PROBE_ISSUE: begin
                    if (!refill_issue)
                        probe_state_next = PROBE_WAIT;
                end
                PROBE_WAIT: begin
                    probe_state_next     = PROBE_COMPARE;
                    probe_if_before_next = probe + 8'd1 + ((upper - probe - 8'd1) >> 1);
                    probe_if_after_next  = lower + ((probe - lower) >> 1);
                end
                default: begin
                    if (ram_equal) begin
                        conflict_set = 1'b1;
                        insert_end   = 1'b1;
                    end else begin
                        if (ram_before)
                            lower_next = probe + 8'd1;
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
                            probe_state_next = refill_issue ? PROBE_ISSUE : PROBE_WAIT;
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
            if (moves_next != 8'd0)
                release_first = 1'b1;
        end

        // The queue was full when the insert started, so the move into the
        // last place overwrites the latest entry, which is dropped
        if (release_first || move_load) begin
            write_enable_next    = 1'b1;
            write_is_move_next   = 1'b1;
            shift_write_ptr_next = shift_write_ptr - 8'd1;
            loads_done_next      = loads_done + 8'd1;
            if (move_load) begin
                write_addr_next = shift_write_ptr;
                write_data_next = ram_word;
            end
            if (full_insert && loads_done == 8'd0) begin
                overflow_set   = 1'b1;
                count_delta    = count_delta - 3'sd1;
                tail_time_next = release_first ? write_data_q[31:8] : ram_time;
            end
        end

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
                tail_time_next = pending_time;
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
        refill_counted = refill_issue && !(void_other && !(stage1_refill && !stage1_void));
        if (refill_counted) begin
            base_delta = base_delta + 3'sd1;
            count_delta = count_delta - 3'sd1;
        end
        if (void_other && stage1_refill && !stage1_void) begin
            base_delta = base_delta - 3'sd1;
            count_delta = count_delta + 3'sd1;
        end

        // Lower search bound follows base
        if (refill_counted && inserting && phase == PHASE_SEARCH && lower_next == base)
            lower_next = base + 8'd1;

        // Action from the insertion FIFO
        if (pending_valid && !inserting) begin
            if (!pending_ahead) begin
                late_set     = 1'b1;
                pending_done = 1'b1;
            end else if ((window_valid[0] && equal_head) || (window_valid[1] && equal_second)
                         || (has_entries && equal_tail)) begin
                conflict_set = 1'b1;
                pending_done = 1'b1;
            end else if (!has_entries || diff_tail[23]) begin
                if (count == '0 && refills == '0 && window_count != 2'd2) begin
                    // Latest entry and the SRAM part empty: straight into the window
                    add_count      = 2'd1;
                    add_word[0]    = pending_word;
                    tail_time_next = pending_time;
                    pending_done   = 1'b1;
                end else if (count == 9'd256) begin
                    overflow_set = 1'b1;
                    pending_done = 1'b1;
                end else begin
                    write_enable_next = 1'b1;
                    write_addr_next   = base + count[7:0];
                    write_data_next   = pending_word;
                    count_delta       = count_delta + 3'sd1;
                    tail_time_next    = pending_time;
                    pending_done      = 1'b1;
                end
            end else if (window_count == 2'd2 && before_second) begin
                // Earlier than window entry 1: the displaced entry goes in front of base
                if (!fire) begin
                    window_direct = 1'b1;
                    pending_done  = 1'b1;
                    if (before_head) begin
                        window_direct_word[0] = pending_word;
                        window_direct_word[1] = window_word[0];
                    end else begin
                        window_direct_word[1] = pending_word;
                    end
                    if (count == 9'd256) begin
                        overflow_set = 1'b1;
                    end else begin
                        write_enable_next = 1'b1;
                        write_addr_next   = base - 8'd1;
                        write_data_next   = window_word[1];
                        base_delta        = base_delta - 3'sd1;
                        count_delta       = count_delta + 3'sd1;
                    end
                end
            end else if (window_count == 2'd2) begin
                inserting_next        = 1'b1;
                phase_next            = PHASE_SEARCH;
                probe_state_next      = (refill_issue || first_probe_clash) ? PROBE_ISSUE : PROBE_WAIT;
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
            end else if (count == '0 && refills == '0 && !fire) begin
                // One entry in the window, which is the tail
                window_direct         = 1'b1;
                pending_done          = 1'b1;
                window_direct_word[0] = pending_word;
                window_direct_word[1] = window_word[0];
            end
        end

        if (write_enable_q && write_is_move && inserting)
            last_write_valid_next = 1'b1;
    end

    // Every change of base and count is a step of one, summed before one adder
    assign base_next  = base + {{5{base_delta[2]}}, base_delta};
    assign count_next = count + {{6{count_delta[2]}}, count_delta};

    // Window update: the fire removes entry 0, additions fill from the front
    always_comb begin
        if (window_direct) begin
            window_valid_next   = 2'b11;
            window_word_next[0] = window_direct_word[0];
            window_word_next[1] = window_direct_word[1];
        end else begin
            window_word_next[0] = kept_valid[0] ? kept_word[0] : add_word[0];
            window_word_next[1] = kept_valid[1] ? kept_word[1]
                                : (kept_valid[0] ? add_word[0] : add_word[1]);
            window_valid_next   = (kept_count + add_count >= 2'd2) ? 2'b11
                                : ((kept_count + add_count == 2'd1) ? 2'b01 : 2'b00);
        end
    end

    assign action_pop = action_valid && (!pending_valid || pending_done);

    // Void tags for a refill cancelled in its issue cycle or one cycle later
    assign stage1_refill_next = refill_issue;
    assign stage1_void_next   = refill_issue && void_other && !(stage1_refill && !stage1_void);
    assign stage1_bypass_next = refill_issue && refill_bypass;
    assign stage2_void_next   = stage1_void || (stage1_refill && void_other);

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
        end else begin
            if (!pending_valid || pending_done)
                pending_valid <= action_valid;
            window_valid     <= window_valid_next;
            count            <= count_next;
            stage1_refill    <= stage1_refill_next;
            stage1_void      <= stage1_void_next;
            stage1_bypass    <= stage1_bypass_next;
            stage1_move      <= stage1_move_next;
            stage2_refill    <= stage1_refill;
            stage2_void      <= stage2_void_next;
            stage2_bypass    <= stage1_bypass;
            stage2_move      <= stage2_move_next;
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
        now_time        <= seq_time;
        window_word[0]  <= window_word_next[0];
        window_word[1]  <= window_word_next[1];
        tail_time       <= tail_time_next;
        base            <= base_next;
        write_addr_q    <= write_addr_next;
        write_data_q    <= write_data_next;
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
        if (action_pop)
            pending_word <= action_word;
        if (refill_issue && refill_bypass)
            bypass_word[0] <= write_data_q;
        bypass_word[1] <= bypass_word[0];
        if (write_enable_q && write_is_move)
            last_write <= write_addr_q;
    end

    assign entry_count = entry_count_q;
    assign active      = pending_valid || (window_valid != '0) || stage1_refill || stage2_refill
                       || stage1_move || stage2_move || (count != '0) || inserting || write_enable_q;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n)
        !(read_enable && write_enable_q && read_addr == write_addr_q))
        else $error("queue SRAM read and write of one address in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(landing && action_held && stage2_bypass))
        else $error("bypassed refill compared with a pending insert");

endmodule
