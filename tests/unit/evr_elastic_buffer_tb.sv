// =============================================================================
// evr_elastic_buffer_tb.sv
// Link input and elastic buffer unit testbench
// =============================================================================

`timescale 1ns / 1ps

module evr_elastic_buffer_tb;

    localparam realtime PERIOD        = 7.142;
    localparam int      SWEEP_STEPS   = 35;
    localparam int      STEPS_A_CYCLE = 7;

    // -------------------------------------------------------------------------
    // Clocks and settings
    // -------------------------------------------------------------------------

    string   test_name;
    int      phase_ps;
    int      rx_ppm;
    realtime rx_half;
    realtime rx_reset_length;
    realtime ev_reset_length;
    int      length_ns;

    logic rx_clk   = 1'b0;
    logic ev_clk   = 1'b0;
    logic reg_clk  = 1'b0;
    logic rx_rst_n = 1'b0;
    logic ev_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "steady";
        if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
        if (!$value$plusargs("rx_ppm=%d", rx_ppm)) rx_ppm = 0;
        rx_reset_length = 150.0;
        ev_reset_length = 400.0;
        if ($value$plusargs("rx_reset_ns=%d", length_ns)) rx_reset_length = real'(length_ns);
        if ($value$plusargs("ev_reset_ns=%d", length_ns)) ev_reset_length = real'(length_ns);
        rx_half = PERIOD / 2.0 * (1.0 - real'(rx_ppm) * 1.0e-6);
    end

    initial begin
        forever #(PERIOD / 2.0) ev_clk = ~ev_clk;
    end

    initial begin
        #(real'(phase_ps) / 1000.0 + 0.001);
        forever #(rx_half) rx_clk = ~rx_clk;
    end

    initial begin
        forever #10.0 reg_clk = ~reg_clk;
    end

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic        rx_clk_root;
    logic        ev_clk_root;
    logic        rx_rst_n_rx;
    logic        ev_rst_n_ev;
    logic        rx_rst_n_ev;
    logic        ev_rst_n_rx;
    logic [15:0] link_data = '0;
    logic [1:0]  link_k    = '0;
    logic [17:0] rx_word;
    logic [17:0] ev_word;
    logic        ev_word_valid;
    logic        link_running;
    logic        link_error;

    evr_clock_reset u_clock_reset (
        .rx_clk          (rx_clk),
        .ev_clk          (ev_clk),
        .reg_clk         (reg_clk),
        .scan_clk        (1'b0),
        .rx_rst_n        (rx_rst_n),
        .ev_rst_n        (ev_rst_n),
        .reg_rst_n       (1'b1),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .lookup_gate_en  (1'b0),
        .channel_gate_en (8'h00),
        .rx_clk_root     (rx_clk_root),
        .ev_clk_root     (ev_clk_root),
        .reg_clk_root    (),
        .lookup_clk      (),
        .channel_clk     (),
        .rx_rst_n_rx     (rx_rst_n_rx),
        .ev_rst_n_ev     (ev_rst_n_ev),
        .reg_rst_n_reg   (),
        .rx_rst_n_ev     (rx_rst_n_ev),
        .ev_rst_n_rx     (ev_rst_n_rx),
        .ev_rst_n_reg    (),
        .reg_rst_n_ev    ()
    );

    evr_link_in u_link_in (
        .clk       (rx_clk_root),
        .rst_n     (rx_rst_n_rx),
        .link_data (link_data),
        .link_k    (link_k),
        .rx_word   (rx_word)
    );

    evr_elastic_buffer u_elastic_buffer (
        .rx_clk        (rx_clk_root),
        .rx_rst_n      (rx_rst_n_rx),
        .ev_rst_n_rx   (ev_rst_n_rx),
        .rx_word       (rx_word),
        .ev_clk        (ev_clk_root),
        .ev_rst_n      (ev_rst_n_ev),
        .rx_rst_n_ev   (rx_rst_n_ev),
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .link_running  (link_running),
        .link_error    (link_error)
    );

    // -------------------------------------------------------------------------
    // Link source
    // -------------------------------------------------------------------------

    // Words carry a running number, with parity in the K flags so that a word
    // mixed from two others is caught.
    function automatic logic [17:0] word_of(input int number);
        logic [15:0] data;
        data = number[15:0];
        return {^data[15:8], ^data[7:0], data};
    endfunction

    int      pin_number = 1;
    realtime capture_time [65536];

    always @(posedge rx_clk) begin
        capture_time[pin_number] = $realtime;
    end

    always @(negedge rx_clk) begin
        pin_number = pin_number + 1;
        {link_k, link_data} = word_of(pin_number);
    end

    initial begin
        {link_k, link_data} = word_of(1);
    end

    // -------------------------------------------------------------------------
    // Reset windows
    // -------------------------------------------------------------------------

    realtime window_start [$];
    realtime window_end [$];
    realtime pulse_start [$];
    realtime pulse_end [$];
    int      resets_since_word = 0;
    realtime last_release      = 0.0;
    int      restarts_checked  = 0;
    bit      restart_pending   = 1'b0;

    task automatic pulse_resets(input realtime rx_length, input realtime rx_delay,
                                input realtime ev_length, input realtime ev_delay);
        realtime start;
        realtime rx_start;
        realtime ev_start;
        start    = $realtime;
        rx_start = start + rx_delay;
        ev_start = start + ev_delay;
        if (rx_length > 0.0) begin
            window_start.push_back(rx_start);
            window_end.push_back(rx_start + rx_length);
            resets_since_word++;
        end
        if (ev_length > 0.0) begin
            window_start.push_back(ev_start);
            window_end.push_back(ev_start + ev_length);
            resets_since_word++;
        end
        pulse_start.push_back(start + ((rx_length > 0.0 && (ev_length == 0.0 || rx_delay < ev_delay)) ? rx_delay : ev_delay));
        pulse_end.push_back(start + ((rx_delay + rx_length > ev_delay + ev_length) ? rx_delay + rx_length
                                                                                   : ev_delay + ev_length));
        fork
            if (rx_length > 0.0) begin
                #(rx_delay);
                rx_rst_n = 1'b0;
                #(rx_length);
                rx_rst_n = 1'b1;
            end
            if (ev_length > 0.0) begin
                #(ev_delay);
                ev_rst_n = 1'b0;
                #(ev_length);
                ev_rst_n = 1'b1;
            end
        join
        last_release    = $realtime;
        restart_pending = 1'b1;
    endtask

    function automatic bit in_reset_window(input realtime when);
        foreach (window_start[i]) begin
            if (when >= window_start[i] && when <= window_end[i]) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Only the words held in the buffer when a reset asserts, or those that
    // reach the pins in the cycles before the writer restarts, may be lost.
    function automatic bit loss_explained(input realtime first_lost, input realtime last_lost);
        foreach (pulse_start[i]) begin
            if (first_lost >= pulse_start[i] - 6.0 * PERIOD && last_lost <= pulse_end[i] + 5.0 * PERIOD) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Word checker
    // -------------------------------------------------------------------------

    int      errors         = 0;
    int      received       = 0;
    int      last_number    = 0;
    int      link_errors    = 0;
    int      errors_since   = 0;
    int      gaps           = 0;
    bit      latency_known  = 1'b0;
    realtime latency        = 0.0;
    realtime latency_min    = 1.0e9;
    realtime latency_max    = 0.0;
    realtime last_edge      = 0.0;
    bit      error_previous = 1'b0;
    bit      allow_gaps_on_error;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    always @(posedge ev_clk) begin
        last_edge = $realtime;
    end

    always @(negedge ev_clk) begin
        if (link_error) begin
            link_errors++;
            errors_since++;
            latency_known = 1'b0;
            if (error_previous) fail("link_error longer than one cycle");
        end
        error_previous = link_error;
        if (ev_word_valid) begin
            int      number;
            realtime word_latency;
            number = int'(ev_word[15:0]);
            received++;
            if (ev_word != word_of(number)) begin
                fail($sformatf("corrupted word %05h", ev_word));
            end else if (number == 0) begin
                fail("word from a cleared pin register");
            end else if (number <= last_number) begin
                fail($sformatf("word %0d after %0d, duplicated or stale", number, last_number));
            end else begin
                if (in_reset_window(capture_time[number])) begin
                    fail($sformatf("word %0d arrived during reset", number));
                end
                if (number != last_number + 1 && last_number != 0) begin
                    gaps++;
                    if (!loss_explained(capture_time[last_number + 1], capture_time[number - 1]) &&
                        !(allow_gaps_on_error && errors_since != 0)) begin
                        fail($sformatf("words %0d to %0d lost", last_number + 1, number - 1));
                    end
                end
                word_latency = last_edge - capture_time[number];
                if (word_latency < latency_min) latency_min = word_latency;
                if (word_latency > latency_max) latency_max = word_latency;
                if (rx_ppm == 0 && (word_latency <= 4.0 * PERIOD || word_latency > 5.0 * PERIOD + 0.01)) begin
                    fail($sformatf("latency %0.3f ns outside 4 to 5 cycles", word_latency));
                end
                if (word_latency <= 3.0 * PERIOD || word_latency >= 8.0 * PERIOD) begin
                    fail($sformatf("latency %0.3f ns outside the buffer", word_latency));
                end
                if (latency_known && rx_ppm == 0 && (word_latency > latency + 0.01 || word_latency < latency - 0.01) && resets_since_word == 0) begin
                    fail($sformatf("latency moved from %0.3f to %0.3f ns", latency, word_latency));
                end
                if (restart_pending) begin
                    restart_pending = 1'b0;
                    restarts_checked++;
                    if (capture_time[number] > last_release + 5.0 * PERIOD) begin
                        fail($sformatf("first word after reset captured %0.3f ns after release",
                                       capture_time[number] - last_release));
                    end
                end
                latency       = word_latency;
                latency_known = 1'b1;
                last_number   = number;
            end
            resets_since_word = 0;
            errors_since      = 0;
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    task automatic wait_ev(input int cycles);
        repeat (cycles) @(posedge ev_clk);
    endtask

    task automatic expect_running(input string where);
        if (!link_running) fail($sformatf("link not running %s", where));
    endtask

    initial begin
        realtime step;
        int      start_received;
        allow_gaps_on_error = 1'b0;
        step = PERIOD / real'(STEPS_A_CYCLE);

        // Power-up reset of both sides from a random state
        #(ev_reset_length);
        rx_rst_n = 1'b1;
        ev_rst_n = 1'b1;
        last_release    = $realtime;
        restart_pending = 1'b1;
        wait_ev(40);
        expect_running("after power-up reset");

        case (test_name)
            "steady": begin
                wait_ev(3000);
                expect_running("in steady traffic");
            end

            "rx_reset": begin
                for (int i = 0; i < SWEEP_STEPS; i++) begin
                    wait_ev(1);
                    #(step * real'(i));
                    pulse_resets(rx_reset_length, 0.0, 0.0, 0.0);
                    wait_ev(40);
                    expect_running("after rx reset");
                end
            end

            "ev_reset": begin
                for (int i = 0; i < SWEEP_STEPS; i++) begin
                    wait_ev(1);
                    #(step * real'(i));
                    pulse_resets(0.0, 0.0, ev_reset_length, 0.0);
                    wait_ev(40);
                    expect_running("after ev reset");
                end
            end

            "both_reset": begin
                for (int i = 0; i < SWEEP_STEPS; i++) begin
                    realtime stagger;
                    wait_ev(1);
                    #(step * real'(i));
                    stagger = step * real'(i % 9);
                    case (i % 4)
                        0: pulse_resets(rx_reset_length, 0.0, ev_reset_length, 0.0);
                        1: pulse_resets(rx_reset_length, stagger, ev_reset_length, 0.0);
                        2: pulse_resets(rx_reset_length, 0.0, ev_reset_length, stagger);
                        default: pulse_resets(rx_reset_length, ev_reset_length - rx_reset_length / 2.0 + stagger,
                                              ev_reset_length, 0.0);
                    endcase
                    wait_ev(40);
                    expect_running("after both resets");
                end
            end

            "rx_fast": begin
                allow_gaps_on_error = 1'b1;
                wait_ev(6000);
                if (link_errors == 0) fail("no overflow seen with a fast rx_clk");
            end

            "rx_slow": begin
                wait_ev(6000);
                if (link_errors == 0) fail("no underflow seen with a slow rx_clk");
            end

            default: fail($sformatf("unknown test %s", test_name));
        endcase

        start_received = received;
        wait_ev(20);
        if (received == start_received) fail("no words at the end of the run");
        if (rx_ppm == 0 && link_errors != 0) fail($sformatf("%0d link errors without a frequency offset", link_errors));

        $display("FIGURE latency_min_ns %0.3f", latency_min);
        $display("FIGURE latency_max_ns %0.3f", latency_max);
        $display("words %0d, gaps %0d, link errors %0d, restarts checked %0d",
                 received, gaps, link_errors, restarts_checked);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #2.0ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
