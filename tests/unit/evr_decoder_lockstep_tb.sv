// =============================================================================
// evr_decoder_lockstep_tb.sv
// Decoder against release 1.2, cycle by cycle
// =============================================================================

`timescale 1ns / 1ps

module evr_decoder_lockstep_tb;

    localparam real PERIOD = 7.142;

    `include "lockstep_compare.svh"

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    logic [17:0] ev_word = '0;
    logic        ev_word_valid = 1'b0;
    logic        run = 1'b0;

    logic [23:0] seq_time_ref;
    logic [31:0] seconds_ref;
    logic [31:0] tick_ref;
    logic [7:0]  data_byte_ref;
    logic        event_valid_ref;
    logic [7:0]  event_code_ref;
    logic [23:0] event_time_ref;

    logic [23:0] seq_time_new;
    logic [31:0] seconds_new;
    logic [31:0] tick_new;
    logic [7:0]  data_byte_new;
    logic        event_valid_new;
    logic [7:0]  event_code_new;
    logic [23:0] event_time_new;

    // -------------------------------------------------------------------------
    // Release 1.2 and current decoder
    // -------------------------------------------------------------------------

    evr_decoder_ref u_ref (
        .clk           (clk),
        .rst_n         (rst_n),
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .run           (run),
        .seq_time      (seq_time_ref),
        .seconds       (seconds_ref),
        .tick          (tick_ref),
        .data_byte     (data_byte_ref),
        .event_valid   (event_valid_ref),
        .event_code    (event_code_ref),
        .event_time    (event_time_ref)
    );

    evr_decoder u_new (
        .clk           (clk),
        .rst_n         (rst_n),
`ifdef CURRENT_SCAN_EN
        .scan_en       (scan_en),
`endif
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .run           (run),
        .seq_time      (seq_time_new),
        .seconds       (seconds_new),
        .tick          (tick_new),
        .data_byte     (data_byte_new),
        .event_valid   (event_valid_new),
        .event_code    (event_code_new),
        .event_time    (event_time_new)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    int resets = 0;

    initial begin
        repeat (3) @(posedge clk);
        #1.0 rst_n = 1'b1;
        forever begin
            repeat (1000 + random_below(30000)) @(posedge clk);
            #(0.5 + (PERIOD - 1.0) * real'(random_below(1000)) / 1000.0);
            rst_n = 1'b0;
            resets++;
            repeat (1 + random_below(4)) @(posedge clk);
            #1.0 rst_n = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Link words
    // -------------------------------------------------------------------------

    // Codes are drawn with weight on the seconds shift and load codes and
    // on null codes, with K characters and gaps between valid words.
    int valid_rate = 1;
    int phase_left = 0;

    function automatic logic [7:0] random_code();
        case (random_below(8))
            0:       return 8'h70;
            1:       return 8'h71;
            2:       return random_chance(4) ? 8'h7D : 8'h70 + 8'(random_below(2));
            3:       return 8'h00;
            default: return 8'(random_word());
        endcase
    endfunction

    always @(posedge clk) begin
        if (phase_left == 0) begin
            valid_rate = 1 + random_below(4);
            phase_left = 100 + random_below(5000);
        end else begin
            phase_left = phase_left - 1;
        end

        ev_word_valid <= random_chance(valid_rate);
        ev_word       <= {random_chance(10), random_chance(6), random_code(), 8'(random_word())};
        if (random_chance(2000))
            run <= ~run;
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    int   events = 0;
    int   seconds_loads = 0;
    logic [31:0] seconds_seen = '0;

    always @(negedge clk) begin
        cycle++;
        if (rst_n)
            checking = 1'b1;
        if (checking) begin
            compare("seq_time", seq_time_ref, seq_time_new);
            compare("seconds", seconds_ref, seconds_new);
            compare("tick", tick_ref, tick_new);
            compare("data_byte", data_byte_ref, data_byte_new);
            compare("event_valid", event_valid_ref, event_valid_new);
            compare_when(event_valid_ref, "event_code", event_code_ref, event_code_new);
            compare_when(event_valid_ref, "event_time", event_time_ref, event_time_new);
        end

        events        += int'(event_valid_ref);
        seconds_loads += int'(seconds_ref != seconds_seen);
        seconds_seen   = seconds_ref;

        if (cycle >= int'(cycles) || compare_limit()) begin
            report("evr_decoder", events > 0 && seconds_loads > 0 && resets > 0,
                   $sformatf("%0d events, %0d changes of seconds, %0d resets",
                             events, seconds_loads, resets));
            $finish;
        end
    end

endmodule
