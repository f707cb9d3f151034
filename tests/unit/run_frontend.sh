#!/usr/bin/env bash
# =============================================================================
# run_frontend.sh
# Builds and runs the front-end unit testbenches
# =============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/unit}/frontend
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$repo/rtl
mkdir -p "$build"

passed=0
failed=0
failures=()
seed=1

clock_files=("$rtl/evr_clock_mux.sv" "$rtl/evr_clock_gate.sv" "$rtl/evr_clock_delay.sv"
             "$rtl/evr_sync.sv" "$rtl/evr_reset_sync.sv" "$rtl/evr_clock_reset.sv")

# ------------------------------------------------------------------ build and run

# Kit cells take the PDK's own Verilog models, read as a library
build_bench() {
    local top=$1
    shift
    local dir=$build/$top
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique \
            --top-module "$top" --Mdir "$dir/obj" -o "$top" \
            "$@" "$repo/tests/unit/$top.sv" \
            -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
            > "$dir/build.log" 2>&1; then
        echo "FAIL  $top build (see $dir/build.log)"
        failed=$((failed + 1))
        failures+=("$top build")
        return 1
    fi
}

# A run passes on a final BENCH PASS with no error line before it
run_case() {
    local top=$1
    local name=$2
    shift 2
    local log=$build/$top/$name.log
    timeout 300 "$build/$top/obj/$top" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1
    seed=$((seed + 1))
    if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|BENCH ERROR' "$log"; then
        passed=$((passed + 1))
        echo "pass  $top $name"
    else
        failed=$((failed + 1))
        failures+=("$top $name")
        echo "FAIL  $top $name (see $log)"
    fi
}

# ------------------------------------------------------------------ elastic buffer

if build_bench evr_elastic_buffer_tb "${clock_files[@]}" "$rtl/evr_link_in.sv" "$rtl/evr_elastic_buffer.sv"; then
    for phase in 0 700 1786 3571 5357 7000 7130; do
        for test in steady rx_reset ev_reset both_reset; do
            run_case evr_elastic_buffer_tb "$test-phase$phase" +test=$test +phase_ps=$phase
        done
    done
    for phase in 0 3571; do
        for test in rx_reset ev_reset both_reset; do
            run_case evr_elastic_buffer_tb "$test-phase$phase-50ns" +test=$test +phase_ps=$phase \
                +rx_reset_ns=50 +ev_reset_ns=50
        done
    done
    run_case evr_elastic_buffer_tb rx_fast +test=rx_fast +rx_ppm=2000 +phase_ps=2000
    run_case evr_elastic_buffer_tb rx_slow +test=rx_slow +rx_ppm=-2000 +phase_ps=2000
fi

# ------------------------------------------------------------------ decoder

if build_bench evr_decoder_tb "$rtl/evr_clock_gate.sv" "$rtl/evr_decoder.sv"; then
    run_case evr_decoder_tb random1
    run_case evr_decoder_tb random2
fi

# ------------------------------------------------------------------ event FIFO

if build_bench evr_event_fifo_tb "$rtl/evr_clock_gate.sv" "$rtl/evr_event_fifo.sv"; then
    run_case evr_event_fifo_tb random1
    run_case evr_event_fifo_tb random2
    run_case evr_event_fifo_tb random3
fi

# ------------------------------------------------------------------ clocks and resets

if build_bench evr_clock_reset_tb "${clock_files[@]}"; then
    run_case evr_clock_reset_tb directed
fi

# ------------------------------------------------------------------ summary

for failure in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $failure"
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
