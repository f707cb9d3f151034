// =============================================================================
// evr_model_pkg.sv
// Transaction-level reference model of the sequencer
// =============================================================================

package evr_model_pkg;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
    localparam logic [15:0] ADDR_STATUS     = 16'h0002;
    localparam logic [15:0] ADDR_FLAGS      = 16'h0003;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
    localparam logic [15:0] ADDR_SECONDS    = 16'h0005;
    localparam logic [15:0] ADDR_TICK       = 16'h0006;
    localparam logic [15:0] ADDR_SEQ_TIME   = 16'h0007;
    localparam logic [15:0] ADDR_DATA_BYTE  = 16'h0008;
    localparam logic [15:0] ADDR_CH_STATUS  = 16'h0010;
    localparam logic [15:0] ADDR_MAP        = 16'h0100;
    localparam logic [15:0] ADDR_ACTION     = 16'h0200;

    localparam logic [31:0] ID_VALUE        = 32'h5345_5652;

    localparam int FLAG_EVENT_OVERFLOW = 0;
    localparam int FLAG_LINK_ERROR     = 1;
    localparam int FLAG_LATE           = 8;
    localparam int FLAG_CONFLICT       = 16;
    localparam int FLAG_OVERFLOW       = 24;

    // -------------------------------------------------------------------------
    // Queue engine figures
    // -------------------------------------------------------------------------

    // Two window registers and 256 SRAM words
    localparam int QUEUE_CAPACITY = 258;

    // An entry closer than this to the entry two places ahead of it waits
    // for a refill, so it may fire up to SLIP_LIMIT cycles late, with LATE
    localparam int SAFE_SPACING   = 4;
    localparam int SLIP_LIMIT     = 2;

    // Delays at or below LATE_DELAY are always late, at or above MIN_DELAY
    // never, for a channel with nothing in hand
    localparam int LATE_DELAY     = 8;
    localparam int MIN_DELAY      = 9;

    // Bounds load, eight read and compare steps, final write
    localparam int SEARCH_CYCLES  = 18;

    // Uncertainty of the estimated insertion cycle, without and with backlog
    localparam int TIME_MARGIN    = 6;
    localparam int BACKLOG_MARGIN = 16;

    // Cycles by which the insertion precedes the rise of a delay-0 action
    localparam int INSERT_LEAD    = 4;

    // -------------------------------------------------------------------------
    // Records
    // -------------------------------------------------------------------------

    typedef struct {
        int     channel;
        longint start;
        int     width;
        int     group;
        int     shift;
        int     slip;
        bit     removed;
    } fire_t;

    typedef struct {
        longint start;
        int     fire;
    } entry_t;

    function automatic logic [31:0] make_action(bit last, int channel, int width, int delay);
        return {last, 3'(channel), 8'(width), 20'(delay)};
    endfunction

    // Modular order of the 24-bit sequencer time
    function automatic bit time_before(longint a, longint b);
        logic [23:0] difference;
        difference = 24'(b - a);
        return (difference != 0) && !difference[23];
    endfunction

    // -------------------------------------------------------------------------
    // Model
    // -------------------------------------------------------------------------

    class evr_model;

        logic [15:0] map_table    [256];
        logic [31:0] action_table [256][2];

        fire_t       fires [$];
        entry_t      pending [8][$];
        longint      free_at [8];
        longint      resets [$];

        logic [31:0] flags_set;
        logic [31:0] flags_maybe;

        int          undetermined;
        string       undetermined_note;
        int          next_group;

        function new();
            foreach (map_table[i])
                map_table[i] = '0;
            foreach (action_table[i, j])
                action_table[i][j] = '0;
            flags_set    = '0;
            flags_maybe  = '0;
            undetermined = 0;
            next_group   = 1;
            foreach (free_at[k])
                free_at[k] = 0;
        endfunction

        // ---------------------------------------------------------------------
        // Tables and flags
        // ---------------------------------------------------------------------

        function void write_map(int code, logic [15:0] value);
            map_table[code] = value;
        endfunction

        function void write_action(int word, int half, logic [31:0] value);
            action_table[word][half] = value;
        endfunction

        function void clear_flags(logic [31:0] mask);
            flags_set   &= ~mask;
            flags_maybe &= ~mask;
        endfunction

        function void allow_flags(logic [31:0] mask);
            flags_maybe |= mask;
        endfunction

        function void set_flags(logic [31:0] mask);
            flags_set |= mask;
        endfunction

        function int new_group();
            next_group++;
            return next_group - 1;
        endfunction

        function void note_undetermined(string text);
            undetermined++;
            if (undetermined == 1)
                undetermined_note = text;
        endfunction

        // ---------------------------------------------------------------------
        // ev_clk domain reset
        // ---------------------------------------------------------------------

        // Entries due before at - 2 have fired. Later ones are lost, and the
        // bench ignores the outputs from at - 2 to at + 2.
        function void ev_reset(longint at);
            for (int k = 0; k < 8; k++) begin
                foreach (pending[k][i])
                    if (pending[k][i].start >= at - 2)
                        fires[pending[k][i].fire].removed = 1'b1;
                pending[k].delete();
                free_at[k] = at;
            end
            resets.push_back(at);
            flags_set   = '0;
            flags_maybe = '0;
        endfunction

        // ---------------------------------------------------------------------
        // Event lookup
        // ---------------------------------------------------------------------

        // arrival is the cycle in which an action of delay 0 would rise
        function void event_in(logic [7:0] code, longint arrival, int group, int shift);
            logic [15:0] map_word;
            int          count;
            int          word;
            logic [31:0] action;

            map_word = map_table[code];
            count    = map_word[15:8];
            for (int w = 0; w < count; w++) begin
                word = (map_word[7:0] + w) % 256;
                for (int half = 0; half < 2; half++) begin
                    action = action_table[word][half];
                    if (action[27:20] != 0)
                        insert(action[30:28], arrival + action[19:0], action[27:20],
                               arrival, group, shift);
                    if (action[31])
                        return;
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Channel queue
        // ---------------------------------------------------------------------

        function void insert(int channel, longint start, int width, longint arrival,
                             int group, int shift);
            longint earliest;
            longint taken;
            longint backlog;
            longint margin;
            longint finish;
            int     count;
            int     unsure;
            int     later;
            int     ahead;
            int     cost;
            int     position;
            int     index;
            bit     unsure_late;
            fire_t  fire;
            entry_t entry;

            unsure_late = 1'b0;
            earliest = arrival - INSERT_LEAD;
            taken    = (free_at[channel] > earliest) ? free_at[channel] : earliest;
            backlog  = taken - earliest;
            margin   = (backlog > 0) ? BACKLOG_MARGIN + backlog / 4 : 0;

            // Retire fired entries
            while (pending[channel].size() > 0
                   && pending[channel][0].start < taken - margin - TIME_MARGIN)
                void'(pending[channel].pop_front());
            unsure = 0;
            foreach (pending[channel][i])
                if (pending[channel][i].start <= taken + margin + TIME_MARGIN)
                    unsure++;

            // Late when taken from the insertion FIFO
            if (backlog == 0 && start - arrival <= LATE_DELAY
                || backlog > 0 && start <= taken - margin - TIME_MARGIN) begin
                flags_set |= 32'(1) << (FLAG_LATE + channel);
                free_at[channel] = taken + 1;
                return;
            end
            // Too close to call: the action fires on time or is dropped late
            if (backlog == 0 && start - arrival < MIN_DELAY
                || backlog > 0 && start < taken + margin + MIN_DELAY) begin
                note_undetermined($sformatf("channel %0d action at %0d taken near %0d",
                                            channel, start, taken));
                unsure_late = 1'b1;
            end

            // Equal time to anything held
            foreach (pending[channel][i])
                if (pending[channel][i].start == start) begin
                    flags_set |= 32'(1) << (FLAG_CONFLICT + channel);
                    free_at[channel] = taken + SEARCH_CYCLES;
                    return;
                end

            count = pending[channel].size();
            later = 0;
            foreach (pending[channel][i])
                if (time_before(start, pending[channel][i].start))
                    later++;
            if (count >= QUEUE_CAPACITY && count - unsure < QUEUE_CAPACITY)
                note_undetermined($sformatf("channel %0d fill level at %0d", channel, taken));

            // A full queue drops the latest of its entries and the new one
            if (count >= QUEUE_CAPACITY) begin
                flags_set |= 32'(1) << (FLAG_OVERFLOW + channel);
                if (later == 0) begin
                    free_at[channel] = taken + 1;
                    return;
                end
                fires[pending[channel][count - 1].fire].removed = 1'b1;
                void'(pending[channel].pop_back());
                count--;
                later--;
            end

            // Window, append or search and shift
            ahead = count - later;
            // The longer case is taken while an entry may be firing
            if (count < 2 || later == 0 || later >= count - 1 && unsure == 0)
                cost = 1;
            else
                cost = SEARCH_CYCLES + later;

            // A refill that finds the action earlier than the SRAM head puts
            // it in the window, which ends the insert.
            finish = taken + cost;
            if (cost > 1 && ahead >= 2
                && pending[channel][ahead - 2].start + TIME_MARGIN < finish)
                finish = pending[channel][ahead - 2].start + TIME_MARGIN;
            if (cost > 1 && start <= finish + margin + TIME_MARGIN) begin
                note_undetermined($sformatf("channel %0d action at %0d written near %0d",
                                            channel, start, finish));
                unsure_late = 1'b1;
            end
            if (unsure_late) begin
                flags_maybe |= 32'(1) << (FLAG_LATE + channel);
                if (group == 0)
                    group = new_group();
            end
            free_at[channel] = taken + cost;

            fire.channel = channel;
            fire.start   = start;
            fire.width   = width;
            fire.group   = group;
            fire.shift   = shift;
            fire.slip    = 0;
            fire.removed = 1'b0;
            index        = fires.size();
            fires.push_back(fire);

            entry.start = start;
            entry.fire  = index;
            position    = ahead;
            pending[channel].insert(position, entry);

            // Entries on near ticks may fire late, and a late one delays
            // the refill behind it
            for (int i = position; i <= position + 2 && i <= count; i++)
                if (i >= 2 && pending[channel][i].start - pending[channel][i - 2].start
                              < SAFE_SPACING + fires[pending[channel][i - 2].fire].slip) begin
                    fires[pending[channel][i].fire].slip = SLIP_LIMIT;
                    flags_maybe |= 32'(1) << (FLAG_LATE + channel);
                end
        endfunction

        // ---------------------------------------------------------------------
        // Expected pulse waveform
        // ---------------------------------------------------------------------

        // Each fire raises the pulse for its width and a fire while high
        // restarts the count. An ev_clk reset clears the pulse.
        function void render(ref longint starts[$], ref int widths[$], input longint low,
                             input longint high, ref bit wave[]);
            longint ends;
            int     next;
            int     reset_index;
            wave = new[high - low];
            ends = low - 1000;
            next = 0;
            reset_index = 0;
            for (longint cycle = low - 300; cycle < high; cycle++) begin
                while (next < starts.size() && starts[next] < cycle)
                    next++;
                while (next < starts.size() && starts[next] == cycle) begin
                    ends = cycle + widths[next];
                    next++;
                end
                foreach (resets[r])
                    if (resets[r] == cycle)
                        ends = cycle;
                if (cycle >= low)
                    wave[cycle - low] = (cycle < ends);
            end
        endfunction

    endclass

endpackage
