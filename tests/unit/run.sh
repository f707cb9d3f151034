#!/bin/sh
# ==============================================================================
# run.sh
# Builds and runs the unit testbenches
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAGS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL"
status=0

# ------------------------------------------------------------------ benches

# The clock gate cell takes the PDK's own Verilog model, read as a library
run_bench() {
    name=$1
    shift
    mkdir -p "$BUILD/$name"
    if ! verilator $FLAGS --top-module "$name" -Mdir "$BUILD/$name" "$@" \
            -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
            > "$BUILD/$name/build.log" 2>&1; then
        echo "$name: BUILD FAIL (see $BUILD/$name/build.log)"
        status=1
        return
    fi
    # Random initial state, so that reset has to clear every flop it needs
    timeout 600 "$BUILD/$name/V$name" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
        > "$BUILD/$name/run.log" 2>&1
    grep -vE "^- |Verilog .finish" "$BUILD/$name/run.log" | head -60
    if grep -q "^BENCH PASS" "$BUILD/$name/run.log" &&
       ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$BUILD/$name/run.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL"
        status=1
    fi
}

run_bench evr_lookup_tb \
    "$ROOT/tests/unit/evr_lookup_tb.sv" \
    "$ROOT/rtl/evr_lookup.sv" "$ROOT/rtl/evr_credit.sv" "$ROOT/rtl/evr_clock_gate.sv" \
    "$ROOT/rtl/evr_sram_map.sv" "$ROOT/rtl/evr_sram_action.sv" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

run_bench evr_reg_port_tb \
    "$ROOT/tests/unit/evr_reg_port_tb.sv" \
    "$ROOT/rtl/evr_reg_port.sv" "$ROOT/rtl/evr_clock_gate.sv" "$ROOT/rtl/evr_sync.sv" \
    "$ROOT/rtl/evr_reset_sync.sv"

exit $status
