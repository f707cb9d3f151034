// =============================================================================
// lockstep_compare.svh
// Random source and port compare of lockstep benches
// =============================================================================

    // -------------------------------------------------------------------------
    // Run options
    // -------------------------------------------------------------------------

    int unsigned cycles        = 100000;
    int unsigned seed          = 1;
    logic        scan_en       = 1'b0;
    int unsigned random_state  = 32'h1;

    initial begin
        int unsigned scan_value;
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("scan_en=%d", scan_value))
            scan_en = scan_value[0];
        random_state = (seed == 0) ? 32'h1 : seed * 32'h9e3779b1;
    end

    // -------------------------------------------------------------------------
    // Random source
    // -------------------------------------------------------------------------

    // xorshift32, so that a seed gives the same stimulus in every simulator
    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned random_below(input int unsigned limit);
        return random_word() % limit;
    endfunction

    function automatic bit random_chance(input int unsigned one_in);
        return random_below(one_in) == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Port compare
    // -------------------------------------------------------------------------

    int    cycle            = 0;
    bit    checking         = 1'b0;
    int    mismatches       = 0;
    int    compared         = 0;
    int    unused_different = 0;
    string unused_first     = "";

    function automatic void compare(input string signal, input logic [255:0] released,
                                    input logic [255:0] current);
        compared++;
        if (released !== current) begin
            mismatches++;
            if (mismatches <= 10)
                $display("MISMATCH cycle %0d %s: release 1.2 %0h, current %0h",
                         cycle, signal, released, current);
        end
    endfunction

    // Data that the consuming unit reads only with its valid. A difference
    // while the valid is low is counted and reported, and fails nothing.
    function automatic void compare_when(input bit valid, input string signal,
                                         input logic [255:0] released,
                                         input logic [255:0] current);
        if (valid) begin
            compare(signal, released, current);
        end else if (released !== current) begin
            if (unused_different == 0)
                unused_first = $sformatf("%s at cycle %0d", signal, cycle);
            unused_different++;
        end
    endfunction

    function automatic bit compare_limit();
        return mismatches >= 10;
    endfunction

    // Verdict line, read by run_lockstep.sh
    task automatic report(input string unit, input bit covered, input string coverage);
        $display("%s: %0d cycles, %0d port values compared, seed %0d, scan_en %0b",
                 unit, cycle, compared, seed, scan_en);
        $display("%s: %s", unit, coverage);
        $display("%s: %0d differences on data read only with its valid%s", unit,
                 unused_different, (unused_different != 0) ? {" (first: ", unused_first, ")"} : "");
        if (mismatches != 0)
            $display("LOCKSTEP FAIL %s: %0d mismatches", unit, mismatches);
        else if (!covered)
            $display("LOCKSTEP FAIL %s: the stimulus missed a case it must reach", unit);
        else if (compared == 0)
            $display("LOCKSTEP FAIL %s: nothing was compared", unit);
        else
            $display("LOCKSTEP PASS %s", unit);
    endtask
