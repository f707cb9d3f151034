// =============================================================================
// evr_decoder.sv
// Event decoder, timestamp and sequencer time
// =============================================================================

module evr_decoder (
    input  logic        clk,
    input  logic        rst_n,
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
    logic       seconds_load;

    assign code_k        = ev_word[17];
    assign data_k        = ev_word[16];
    assign code          = ev_word[15:8];
    assign data          = ev_word[7:0];
    assign code_event    = ev_word_valid & ~code_k & (code != 8'h00);
    assign data_present  = ev_word_valid & ~data_k;
    assign seconds_shift = code_event & ((code == CODE_SECONDS_0) | (code == CODE_SECONDS_1));
    assign seconds_load  = code_event & (code == CODE_SECONDS_LOAD);

    // -------------------------------------------------------------------------
    // Sequencer time and timestamp
    // -------------------------------------------------------------------------

    logic [31:0] seconds_register;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_time         <= '0;
            tick             <= '0;
            seconds          <= '0;
            seconds_register <= '0;
        end else begin
            seq_time <= seq_time + 24'd1;
            if (seconds_load) begin
                tick    <= '0;
                seconds <= seconds_register;
            end else begin
                tick <= tick + 32'd1;
            end
            if (seconds_shift) begin
                seconds_register <= {seconds_register[30:0], code[0]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Data byte and event push
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_byte   <= '0;
            event_valid <= 1'b0;
        end else begin
            if (data_present) begin
                data_byte <= data;
            end
            event_valid <= code_event & run;
        end
    end

    // Arrival time is the sequencer time of the decode cycle
    always_ff @(posedge clk) begin
        if (code_event) begin
            event_code <= code;
            event_time <= seq_time;
        end
    end

endmodule
