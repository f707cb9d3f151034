// =============================================================================
// evr_decoder_tb.sv
// Decoder unit testbench against a reference model
// =============================================================================

`timescale 1ns / 1ps

module evr_decoder_tb;

    localparam realtime PERIOD = 7.142;

    logic        clk   = 1'b0;
    logic        rst_n = 1'b0;
    logic [17:0] ev_word       = '0;
    logic        ev_word_valid = 1'b0;
    logic        run           = 1'b0;
    logic [23:0] seq_time;
    logic [31:0] seconds;
    logic [31:0] tick;
    logic [7:0]  data_byte;
    logic        event_valid;
    logic [7:0]  event_code;
    logic [23:0] event_time;

    initial begin
        forever #(PERIOD / 2.0) clk = ~clk;
    end

    evr_decoder u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .run           (run),
        .seq_time      (seq_time),
        .seconds       (seconds),
        .tick          (tick),
        .data_byte     (data_byte),
        .event_valid   (event_valid),
        .event_code    (event_code),
        .event_time    (event_time)
    );

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    logic [23:0] model_seq_time;
    logic [31:0] model_seconds;
    logic [31:0] model_shift;
    logic [31:0] model_tick;
    logic [7:0]  model_data;
    logic        model_event;
    logic [7:0]  model_code;
    logic [23:0] model_time;
    int          errors  = 0;
    int          events  = 0;
    int          loads   = 0;
    int          shifts  = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    task automatic model_reset();
        model_seq_time = '0;
        model_seconds  = '0;
        model_shift    = '0;
        model_tick     = '0;
        model_data     = '0;
        model_event    = 1'b0;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            logic [7:0] code;
            logic       is_event;
            code     = ev_word[15:8];
            is_event = ev_word_valid && !ev_word[17] && code != 8'h00;
            model_event = is_event && run;
            if (is_event && run) begin
                model_code = code;
                model_time = model_seq_time;
                events++;
            end
            if (ev_word_valid && !ev_word[16]) model_data = ev_word[7:0];
            if (is_event && code == 8'h7D) begin
                model_seconds = model_shift;
                model_tick    = '0;
                loads++;
            end else begin
                model_tick = model_tick + 1;
            end
            if (is_event && (code == 8'h70 || code == 8'h71)) begin
                model_shift = {model_shift[30:0], code[0]};
                shifts++;
            end
            model_seq_time = model_seq_time + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            if (seq_time !== model_seq_time) fail($sformatf("seq_time %h, expected %h", seq_time, model_seq_time));
            if (tick !== model_tick) fail($sformatf("tick %h, expected %h", tick, model_tick));
            if (seconds !== model_seconds) fail($sformatf("seconds %h, expected %h", seconds, model_seconds));
            if (data_byte !== model_data) fail($sformatf("data byte %h, expected %h", data_byte, model_data));
            if (event_valid !== model_event) fail($sformatf("event_valid %b, expected %b", event_valid, model_event));
            if (model_event && (event_code !== model_code || event_time !== model_time)) begin
                fail($sformatf("event %h at %h, expected %h at %h", event_code, event_time, model_code, model_time));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    task automatic send(input logic [1:0] k, input logic [7:0] code, input logic [7:0] data);
        @(negedge clk);
        ev_word       = {k, code, data};
        ev_word_valid = 1'b1;
        @(negedge clk);
        ev_word_valid = 1'b0;
    endtask

    task automatic send_seconds(input logic [31:0] value);
        for (int i = 31; i >= 0; i--) begin
            send(2'b00, value[i] ? 8'h71 : 8'h70, 8'h00);
        end
        send(2'b00, 8'h7D, 8'h00);
    endtask

    function automatic logic [7:0] random_code();
        case ($urandom_range(0, 7))
            0: return 8'h70;
            1: return 8'h71;
            2: return 8'h7D;
            3: return 8'h00;
            default: return 8'($urandom);
        endcase
    endfunction

    initial begin
        model_reset();
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Seconds load and tick clear with the run bit both ways
        run = 1'b1;
        send_seconds(32'h5EC0_0D5A);
        if (seconds !== 32'h5EC0_0D5A) fail($sformatf("seconds %h after load", seconds));
        if (tick !== 32'd0) fail($sformatf("tick %0d in the cycle after the load", tick));
        run = 1'b0;
        send_seconds(32'hA5A5_0001);
        if (seconds !== 32'hA5A5_0001) fail("seconds not loaded with run low");

        // K flags stop the event and the data byte
        run = 1'b1;
        send(2'b10, 8'h7D, 8'h11);
        send(2'b01, 8'h42, 8'h22);
        send(2'b11, 8'h71, 8'h33);
        send(2'b00, 8'h00, 8'h44);

        // Random words, some back to back
        for (int i = 0; i < 20000; i++) begin
            @(negedge clk);
            ev_word_valid = ($urandom_range(0, 3) != 0);
            ev_word       = {2'($urandom_range(0, 3) == 0 ? $urandom : 0), random_code(), 8'($urandom)};
            if ($urandom_range(0, 499) == 0) run = ~run;
        end
        @(negedge clk);
        ev_word_valid = 1'b0;

        // Reset in mid-traffic, then a word in the first cycle after it
        rst_n = 1'b0;
        model_reset();
        repeat (3) @(negedge clk);
        if (event_valid !== 1'b0 || tick !== '0 || seq_time !== '0) fail("outputs not cleared by reset");
        rst_n         = 1'b1;
        ev_word       = {2'b00, 8'h35, 8'h66};
        ev_word_valid = 1'b1;
        run           = 1'b1;
        @(negedge clk);
        ev_word_valid = 1'b0;
        repeat (3) @(negedge clk);

        $display("events %0d, seconds loads %0d, shifts %0d", events, loads, shifts);
        if (events < 1000 || loads < 100) fail("too few events or loads");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #5.0ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
