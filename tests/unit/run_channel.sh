#!/usr/bin/env bash
# =============================================================================
# run_channel.sh
# Build and run the channel unit testbench
# =============================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/unit}/channel
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
depths=${DEPTHS:-"5 4 8 16"}

status=0
for depth in $depths; do
    out=$build/tb_depth$depth
    mkdir -p "$out"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --top-module evr_channel_tb -GFIFO_DEPTH="$depth" -GSEED="${SEED:-1}" \
        --Mdir "$out" -o evr_channel_tb \
        "$repo/tests/unit/evr_channel_tb.sv" \
        "$repo/rtl/evr_channel.sv" \
        "$repo/rtl/evr_insert_fifo.sv" \
        "$repo/rtl/evr_queue_engine.sv" \
        "$repo/rtl/evr_pulse_gen.sv" \
        "$repo/rtl/evr_sram_queue.sv" \
        "$repo/rtl/evr_clock_gate.sv" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
        > "$out/build.log" 2>&1 || { echo "FAIL build, depth $depth (see $out/build.log)"; status=1; continue; }
    "$out/evr_channel_tb" | tee "$out/run.log"
    grep -q "^PASS evr_channel_tb" "$out/run.log" || status=1

    # Test enable toggling
    # The register gates held open must change nothing, so this run has to
    # print exactly the lines of the run with scan_en low.
    if [ "$depth" = "${depths%% *}" ]; then
        "$out/evr_channel_tb" +scan_en=toggle > "$out/run_scan_en.log"
        if grep -q "^PASS evr_channel_tb" "$out/run_scan_en.log" &&
           diff <(grep -v "^- " "$out/run.log") <(grep -v "^- " "$out/run_scan_en.log") > "$out/scan_en.diff"; then
            echo "PASS scan_en toggling, depth $depth: output equal to the run with scan_en low"
        else
            echo "FAIL scan_en toggling, depth $depth (see $out/run_scan_en.log and $out/scan_en.diff)"
            status=1
        fi
    fi
done
exit $status
