// =============================================================================
// sora_evr_latency_tb.sv
// Pin-to-queue latency of uncontended appends, top-level bench
// =============================================================================

`timescale 1ns/1ps

module sora_evr_latency_tb;

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    // An event counts as uncontended when no other event word is at the
    // pins within this many ev_clk cycles of it and no host table access
    // runs in that time.
    localparam int QUIET_CYCLES = 40;

    int latency_bound;

    // -------------------------------------------------------------------------
    // Top-level testbench
    // -------------------------------------------------------------------------

    sora_evr_tb bench ();

    // -------------------------------------------------------------------------
    // Pin capture and table access
    // -------------------------------------------------------------------------

    // Times of the rx_clk edges that capture event words in the link pin
    // register, and of the ev_clk edges with a host table access
    realtime pin_times [$];
    realtime access_times [$];

    always @(posedge bench.ev_clk)
        if (bench.dut.lookup_access)
            access_times.push_back($realtime);

    always @(posedge bench.rx_clk)
        if (bench.link_k[1] === 1'b0 && bench.link_data[15:8] !== 8'h00)
            pin_times.push_back($realtime);

    // -------------------------------------------------------------------------
    // Append writes
    // -------------------------------------------------------------------------

    // An append is the write of the pending action whose time becomes the
    // tail. The edge that writes the SRAM is sampled with the values before
    // it. The pin register edge counts as the first, and each ev_clk edge
    // after it as one more, so an ev_clk edge at the very time of the pin
    // edge is not counted twice.
    int      measured;
    int      skipped;
    int      worst;
    realtime worst_time;

    initial begin
        measured = 0;
        skipped  = 0;
        worst    = 0;
    end

    function automatic bit quiet_around(realtime pin_time);
        realtime span;
        span = QUIET_CYCLES * bench.period;
        foreach (pin_times[i])
            if (pin_times[i] != pin_time && pin_times[i] > pin_time - span
                && pin_times[i] < pin_time + span)
                return 1'b0;
        foreach (access_times[i])
            if (access_times[i] > pin_time - span && access_times[i] < pin_time + span)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic append_written(int channel);
        realtime pin_time;
        int      latency;
        pin_time = -1.0;
        foreach (pin_times[i])
            if (pin_times[i] < $realtime && pin_times[i] > $realtime - QUIET_CYCLES * bench.period)
                pin_time = pin_times[i];
        if (pin_time < 0.0 || !quiet_around(pin_time)) begin
            skipped++;
            return;
        end
        latency = int'($floor(($realtime - pin_time) / bench.period + 0.001)) + 1;
        measured++;
        if (latency > worst) begin
            worst      = latency;
            worst_time = $realtime;
        end
        if (latency > latency_bound)
            $display("ERROR channel %0d: append written %0d cycles after its event word, bound %0d",
                     channel, latency, latency_bound);
    endtask

    for (genvar k = 0; k < 8; k++) begin : gen_probe
        always @(posedge bench.ev_clk)
            if (bench.dut.gen_channel[k].u_channel.u_queue_engine.write_enable_q
                && !bench.dut.gen_channel[k].u_channel.u_queue_engine.write_is_move
                && bench.dut.gen_channel[k].u_channel.u_queue_engine.write_data_q[31:8]
                   == bench.dut.gen_channel[k].u_channel.u_queue_engine.tail_time)
                append_written(k);
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("latency_bound=%d", latency_bound))
            latency_bound = 17;
    end

    // Runs after the bench's own verdict, so this bench's verdict is last
    final begin
        $display("FIGURE pin_to_queue_cycles %0d", worst);
        $display("NOTE  %0d uncontended appends measured, %0d appends skipped as contended",
                 measured, skipped);
        if (measured == 0)
            $display("LATENCY FAIL: no uncontended append was measured");
        else if (worst > latency_bound)
            $display("LATENCY FAIL: worst %0d cycles at %0.1f ns, bound %0d", worst,
                     worst_time, latency_bound);
        else
            $display("LATENCY PASS: worst %0d cycles, bound %0d", worst, latency_bound);
    end

endmodule
