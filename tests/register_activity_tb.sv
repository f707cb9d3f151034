// =============================================================================
// register_activity_tb.sv
// Top-level testbench with a waveform dump of the dut
// =============================================================================

`timescale 1ns/1ps

module register_activity_tb;

    sora_evr_tb bench ();

    initial begin
        string path;
        if (!$value$plusargs("vcd=%s", path))
            $fatal(1, "+vcd is required");
        $dumpfile(path);
        $dumpvars(0, bench.dut);
    end

endmodule
