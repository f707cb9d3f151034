// =============================================================================
// evr_decoder.sv
// Event decoder, timestamp and sequencer time
// =============================================================================

module evr_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [17:0] ev_word,
    input  logic        ev_word_valid,
    input  logic        run,
    output logic [23:0] seq_time,
    output logic [31:0] seconds,
    output logic [31:0] tick,
    output logic [7:0]  data_byte,
    output logic        event_valid,
    output logic [7:0]  event_code,
    output logic [23:0] event_time
);

    localparam logic [7:0] CODE_SECONDS_0    = 8'h70;
    localparam logic [7:0] CODE_SECONDS_1    = 8'h71;
    localparam logic [7:0] CODE_SECONDS_LOAD = 8'h7D;

    // -------------------------------------------------------------------------
    // Word fields
    // -------------------------------------------------------------------------

    logic       code_k;
    logic       data_k;
    logic [7:0] code;
    logic [7:0] data;
    logic       code_event;
    logic       data_present;
    logic       seconds_shift;
    logic       seconds_update;

    assign code_k         = ev_word[17];
    assign data_k         = ev_word[16];
    assign code           = ev_word[15:8];
    assign data           = ev_word[7:0];
    assign code_event     = ev_word_valid & ~code_k & (code != 8'h00);
    assign data_present   = ev_word_valid & ~data_k;
    assign seconds_shift  = code_event & ((code == CODE_SECONDS_0) | (code == CODE_SECONDS_1));
    assign seconds_update = code_event & (code == CODE_SECONDS_LOAD);

    // -------------------------------------------------------------------------
    // Register loads
    // -------------------------------------------------------------------------

    logic seconds_load;
    logic seconds_register_load;
    logic data_byte_load;
    logic event_load;
    logic seconds_clk;
    logic seconds_register_clk;
    logic data_byte_clk;
    logic event_clk;

    logic [31:0] seconds_register;

    // The reset opens the gates of the registers that have one, as it opens
    // the regional gates, so that they are clocked through the reset.
    assign seconds_load          = seconds_update | ~rst_n;
    assign seconds_register_load = seconds_shift | ~rst_n;
    assign data_byte_load        = data_present | ~rst_n;
    assign event_load            = code_event;

    // -------------------------------------------------------------------------
    // Sequencer time and timestamp
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_time <= '0;
            tick     <= '0;
        end else begin
            seq_time <= seq_time + 24'd1;
            if (seconds_update) begin
                tick <= '0;
            end else begin
                tick <= tick + 32'd1;
            end
        end
    end

    // Seconds
    evr_clock_gate u_seconds_gate (
        .clk         (clk),
        .enable      (seconds_load),
        .test_enable (scan_en),
        .gated_clk   (seconds_clk)
    );

    always_ff @(posedge seconds_clk or negedge rst_n) begin
        if (!rst_n) begin
            seconds <= '0;
        end else if (seconds_load) begin
            seconds <= seconds_register;
        end
    end

    // Seconds shift register
    evr_clock_gate u_seconds_register_gate (
        .clk         (clk),
        .enable      (seconds_register_load),
        .test_enable (scan_en),
        .gated_clk   (seconds_register_clk)
    );

    always_ff @(posedge seconds_register_clk or negedge rst_n) begin
        if (!rst_n) begin
            seconds_register <= '0;
        end else if (seconds_register_load) begin
            seconds_register <= {seconds_register[30:0], code[0]};
        end
    end

    // -------------------------------------------------------------------------
    // Data byte and event push
    // -------------------------------------------------------------------------

    evr_clock_gate u_data_byte_gate (
        .clk         (clk),
        .enable      (data_byte_load),
        .test_enable (scan_en),
        .gated_clk   (data_byte_clk)
    );

    always_ff @(posedge data_byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_byte <= '0;
        end else if (data_byte_load) begin
            data_byte <= data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= code_event & run;
        end
    end

    // Arrival time is the sequencer time of the decode cycle
    evr_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_load),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        if (event_load) begin
            event_code <= code;
            event_time <= seq_time;
        end
    end

endmodule
