#!/usr/bin/env bash
# ==============================================================================
# xsim.sh
# Four-state Icarus run of the control outputs after reset
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build}
OUT=${XSIM_OUT:-$BUILD/xsim}
PATCH=${1:-}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
    echo "xsim: $1"
    echo "XSIM FAIL"
    exit 1
}

command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found"

# ------------------------------------------------------------------------------
# RTL copy
# ------------------------------------------------------------------------------

rm -rf "$OUT"
mkdir -p "$OUT"
cp -r "$ROOT/rtl" "$OUT/rtl" || fail "cannot copy rtl"

# Icarus 13 refuses a conditional of two enum constants assigned to an enum
# variable, so the copy gets explicit casts there. The logic is unchanged.
sed -i -E \
    -e "s/^(\s*probe_state_next\s*=\s*)([^;]*\?\s*PROBE_ISSUE\s*:\s*PROBE_WAIT);/\1probe_t'(\2);/" \
    -e "s/^(\s*slot_source\[[01]\]\s*=\s*)(kept_valid[^;]*);/\1source_t'(\2);/" \
    "$OUT/rtl/evr_queue_engine.sv"

if [ -n "$PATCH" ]; then
    patch -s -d "$OUT" -p1 < "$PATCH" || fail "patch $PATCH does not apply"
    echo "xsim: RTL patched with $PATCH"
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# Concurrent assertions are left out, because Icarus does not support them.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xsim_tb -o "$OUT/xsim.vvp" \
        "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$OUT"/rtl/*.sv "$ROOT/tests/xsim_tb.sv" > "$OUT/build.log" 2>&1; then
    grep -v "sorry:" "$OUT/build.log" | head -20
    fail "build failed, see $OUT/build.log"
fi

timeout 600 vvp -n "$OUT/xsim.vvp" > "$OUT/run.log" 2>&1
status=$?
grep -v "^VCD\|^FST" "$OUT/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

[ $status -eq 0 ] || fail "vvp returned $status"
last=$(grep -E "^XSIM (PASS|FAIL)" "$OUT/run.log" | tail -n 1)
[ "$last" = "XSIM PASS" ] || exit 1
