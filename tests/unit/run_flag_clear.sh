#!/usr/bin/env bash
# ==============================================================================
# run_flag_clear.sh
# Single channel flag clears, top-level bench
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/flag_clear
RTL=${RTL:-$ROOT/rtl}

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_flag_clear.sh: FAIL, PDK_ROOT is not set"
    exit 1
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if ! command -v verilator > /dev/null; then
    echo "run_flag_clear.sh: FAIL, verilator is not installed"
    exit 1
fi
if [ ! -f "$RTL/sora_evr.sv" ]; then
    echo "run_flag_clear.sh: FAIL, no sora_evr.sv in $RTL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

rm -rf "$BUILD"
mkdir -p "$BUILD"

verilator --binary --timing -j 4 --build-jobs 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module sora_evr_flag_clear_tb \
    --Mdir "$BUILD/obj" -o sora_evr_flag_clear_tb \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$RTL"/*.sv "$ROOT/tests/unit/sora_evr_flag_clear_tb.sv" \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$BUILD/build.log"
    echo "run_flag_clear.sh: BUILD FAIL (see $BUILD/build.log)"
    exit 1
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Random initial state, so that reset has to clear every flop it needs
log=$BUILD/run.log
timeout 120 "$BUILD/obj/sora_evr_flag_clear_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
    > "$log" 2>&1
result=$?
grep -E '^(ERROR|BENCH)|%Error' "$log" | head -20

if [ $result -eq 124 ]; then
    echo "run_flag_clear.sh: FAIL, timeout (see $log)"
    exit 1
fi
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $result -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' "$log"; then
    echo "run_flag_clear.sh: PASS"
    exit 0
fi
echo "run_flag_clear.sh: FAIL (exit $result, see $log)"
exit 1
