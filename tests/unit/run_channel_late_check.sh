#!/usr/bin/env bash
# =============================================================================
# run_channel_late_check.sh
# Build and run the late refill check channel bench
# =============================================================================

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/unit}/evr_channel_late_check_tb
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module evr_channel_late_check_tb \
    --Mdir "$build" -o evr_channel_late_check_tb \
    "$repo/model/evr_model_pkg.sv" \
    "$repo/tests/unit/evr_channel_late_check_tb.sv" \
    "$repo/rtl/evr_channel.sv" \
    "$repo/rtl/evr_insert_fifo.sv" \
    "$repo/rtl/evr_queue_engine.sv" \
    "$repo/rtl/evr_pulse_gen.sv" \
    "$repo/rtl/evr_sram_queue.sv" \
    "$repo/rtl/evr_clock_gate.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$build/build.log" 2>&1 || { echo "FAIL build (see $build/build.log)"; exit 1; }

# The error limit lets the run go on past an RTL assertion, so that every
# case is compared. Any assertion still fails the bench.
timeout 300 "$build/evr_channel_late_check_tb" +verilator+error+limit+1000 > "$build/run.log" 2>&1
grep -vE "^- |Verilog .finish|^\s+fire:" "$build/run.log"
if grep -q "^PASS evr_channel_late_check_tb" "$build/run.log" &&
   ! grep -qE "%Error|Assertion failed" "$build/run.log"; then
    echo "evr_channel_late_check_tb: PASS"
else
    echo "evr_channel_late_check_tb: FAIL"
    exit 1
fi
