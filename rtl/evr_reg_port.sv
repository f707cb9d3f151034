// =============================================================================
// evr_reg_port.sv
// Four-phase register port and register file
// =============================================================================

module evr_reg_port (
    // reg_clk side
    input  logic           reg_clk,
    input  logic           reg_rst_n,
    input  logic           ev_rst_n_reg,
    input  logic           reg_req,
    input  logic           reg_wr,
    input  logic [15:0]    reg_addr,
    input  logic [31:0]    reg_wdata,
    output logic [31:0]    reg_rdata,
    output logic           reg_ack,
    output logic           reg_irq,

    // ev_clk side
    input  logic           ev_clk,
    input  logic           ev_rst_n,
    input  logic           scan_en,
    input  logic           reg_rst_n_ev,
    output logic           run,
    input  logic [31:0]    seconds,
    input  logic [31:0]    tick,
    input  logic [23:0]    seq_time,
    input  logic [7:0]     data_byte,
    input  logic           link_running,
    input  logic           link_error,
    input  logic           event_overflow,
    output logic           event_overflow_clear,
    input  logic [7:0]     late,
    input  logic [7:0]     conflict,
    input  logic [7:0]     overflow,
    output logic [7:0]     late_clear,
    output logic [7:0]     conflict_clear,
    output logic [7:0]     overflow_clear,
    input  logic [8*9-1:0] entry_count,

    // table access through the lookup
    output logic           table_req,
    output logic           table_wr,
    output logic [9:0]     table_addr,
    output logic [31:0]    table_wdata,
    input  logic           table_ack,
    input  logic [31:0]    table_rdata,
    output logic           lookup_access,
    output logic [7:0]     channel_access
);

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
    localparam logic [31:0] ID_VALUE        = 32'h5345_5652;

    // -------------------------------------------------------------------------
    // reg_clk side
    // -------------------------------------------------------------------------

    logic        request;
    logic        request_ev;
    logic        done;
    logic        done_reg;
    logic        irq;
    logic        accept;
    logic [15:0] held_addr;
    logic        held_wr;
    logic [31:0] held_wdata;
    logic [31:0] read_data;

    // A new request waits until the ev_clk side has dropped its done flag
    // and is out of reset, so that a stale done can never answer it.
    assign accept = reg_req & ~request & ~reg_ack & ~done_reg & ev_rst_n_reg;

    // reg_rdata is zero outside a read's acknowledge, because the host bus
    // ORs the read data of all its blocks.
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request   <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'h0;
        end else begin
            if (accept) begin
                request <= 1'b1;
            end else if (request && done_reg && ev_rst_n_reg) begin
                request   <= 1'b0;
                reg_ack   <= 1'b1;
                reg_rdata <= held_wr ? 32'h0 : read_data;
            end else if (reg_ack && !reg_req && !done_reg) begin
                reg_ack   <= 1'b0;
                reg_rdata <= 32'h0;
            end
        end
    end

    // Held address and data have no reset. A reset of either side in
    // mid-transfer must not change what the ev_clk side may still be using.
    always_ff @(posedge reg_clk) begin
        if (accept) begin
            held_addr  <= reg_addr;
            held_wr    <= reg_wr;
            held_wdata <= reg_wdata;
        end
    end

    evr_sync #(
        .HAS_RESET (1'b1)
    ) u_done_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (done),
        .q     (done_reg)
    );

    evr_sync #(
        .HAS_RESET (1'b1)
    ) u_irq_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (irq),
        .q     (reg_irq)
    );

    // -------------------------------------------------------------------------
    // ev_clk side handshake
    // -------------------------------------------------------------------------

    logic register_access;
    logic start;
    logic finish;
    logic is_table;
    logic is_channel;

    evr_sync #(
        .HAS_RESET (1'b1)
    ) u_request_sync (
        .clk   (ev_clk),
        .rst_n (ev_rst_n),
        .d     (request),
        .q     (request_ev)
    );

    assign is_table   = (held_addr[15:10] == 6'd0) & (held_addr[9] | held_addr[8]);
    assign is_channel = held_addr[15:3] == 13'h0002;

    assign start  = request_ev & reg_rst_n_ev & ~done & ~register_access & ~table_req;
    assign finish = register_access | (table_req & table_ack);

    // An abandoned transfer still completes here, but raises no done flag
    always_ff @(posedge ev_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            register_access <= 1'b0;
            table_req       <= 1'b0;
            channel_access  <= 8'h00;
            done            <= 1'b0;
        end else begin
            register_access <= start & ~is_table;
            if (start && is_table) begin
                table_req <= 1'b1;
            end else if (table_ack) begin
                table_req <= 1'b0;
            end
            for (int k = 0; k < 8; k++) begin
                channel_access[k] <= start & is_channel & (held_addr[2:0] == 3'(k));
            end
            if (finish) begin
                done <= request_ev;
            end else if (!request_ev) begin
                done <= 1'b0;
            end
        end
    end

    assign lookup_access = table_req;
    assign table_wr      = held_wr;
    assign table_addr    = held_addr[9:0];
    assign table_wdata   = held_wdata;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    logic        link_error_flag;
    logic [25:0] irq_enable;
    logic [31:0] tick_latch;
    logic [31:0] flags;
    logic [31:0] irq_enable_word;
    logic [7:0]  channel_busy;
    logic        write_strobe;
    logic        flags_write;

    for (genvar k = 0; k < 8; k++) begin : gen_channel_busy
        assign channel_busy[k] = entry_count[9*k +: 9] != 9'd0;
    end

    assign flags           = {overflow, conflict, late, 6'h00, link_error_flag, event_overflow};
    assign irq_enable_word = {irq_enable[25:2], 6'h00, irq_enable[1:0]};
    assign write_strobe    = register_access & held_wr;
    assign flags_write     = write_strobe & (held_addr == ADDR_FLAGS);

    // Flags clear on a one; an error in the same cycle stays set
    always_ff @(posedge ev_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            run             <= 1'b0;
            link_error_flag <= 1'b0;
            irq             <= 1'b0;
        end else begin
            if (write_strobe && held_addr == ADDR_CONTROL) begin
                run <= held_wdata[0];
            end
            if (flags_write) begin
                link_error_flag <= link_error | (link_error_flag & ~held_wdata[1]);
            end else begin
                link_error_flag <= link_error | link_error_flag;
            end
            irq <= |(flags & irq_enable_word);
        end
    end

    // The reset opens the gates below, as it opens the regional gates, so
    // that the registers behind them are clocked through the reset.

    // Interrupt enables
    logic irq_enable_load;
    logic irq_enable_clk;

    assign irq_enable_load = (write_strobe & (held_addr == ADDR_IRQ_ENABLE)) | ~ev_rst_n;

    evr_clock_gate u_irq_enable_gate (
        .clk         (ev_clk),
        .enable      (irq_enable_load),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    always_ff @(posedge irq_enable_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            irq_enable <= 26'h0;
        end else if (irq_enable_load) begin
            irq_enable <= {held_wdata[31:8], held_wdata[1:0]};
        end
    end

    // Tick latched by a seconds read
    logic tick_latch_load;
    logic tick_latch_clk;

    assign tick_latch_load = (register_access & ~held_wr & (held_addr == ADDR_SECONDS)) | ~ev_rst_n;

    evr_clock_gate u_tick_latch_gate (
        .clk         (ev_clk),
        .enable      (tick_latch_load),
        .test_enable (scan_en),
        .gated_clk   (tick_latch_clk)
    );

    always_ff @(posedge tick_latch_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            tick_latch <= 32'h0;
        end else if (tick_latch_load) begin
            tick_latch <= tick;
        end
    end

    // Flag clear pulses
    logic clear_load;
    logic clear_clk;

    // The pulses load only at a FLAGS write and while one of them is high.
    // In every other cycle they hold zero and would load zero.
    assign clear_load = flags_write
                      | event_overflow_clear
                      | (|late_clear)
                      | (|conflict_clear)
                      | (|overflow_clear)
                      | ~ev_rst_n;

    evr_clock_gate u_clear_gate (
        .clk         (ev_clk),
        .enable      (clear_load),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            event_overflow_clear <= 1'b0;
            late_clear           <= 8'h00;
            conflict_clear       <= 8'h00;
            overflow_clear       <= 8'h00;
        end else if (clear_load) begin
            if (flags_write) begin
                event_overflow_clear <= held_wdata[0];
                late_clear           <= held_wdata[15:8];
                conflict_clear       <= held_wdata[23:16];
                overflow_clear       <= held_wdata[31:24];
            end else begin
                event_overflow_clear <= 1'b0;
                late_clear           <= 8'h00;
                conflict_clear       <= 8'h00;
                overflow_clear       <= 8'h00;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic [31:0] register_data;

    always_comb begin
        register_data = 32'h0;
        if (is_channel) begin
            register_data = {23'h0, entry_count[9*held_addr[2:0] +: 9]};
        end else begin
            case (held_addr)
                ADDR_ID:         register_data = ID_VALUE;
                ADDR_CONTROL:    register_data = {31'h0, run};
                ADDR_STATUS:     register_data = {16'h0, channel_busy, 7'h00, link_running};
                ADDR_FLAGS:      register_data = flags;
                ADDR_IRQ_ENABLE: register_data = irq_enable_word;
                ADDR_SECONDS:    register_data = seconds;
                ADDR_TICK:       register_data = tick_latch;
                ADDR_SEQ_TIME:   register_data = {8'h00, seq_time};
                ADDR_DATA_BYTE:  register_data = {24'h0, data_byte};
                default:         register_data = 32'h0;
            endcase
        end
    end

    // Read data is held for the reg_clk side without reset, like the
    // request's address and data.
    logic read_data_load;
    logic read_data_clk;

    assign read_data_load = register_access | (table_req & table_ack);

    evr_clock_gate u_read_data_gate (
        .clk         (ev_clk),
        .enable      (read_data_load),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        if (read_data_load) begin
            read_data <= register_access ? register_data : table_rdata;
        end
    end

endmodule
