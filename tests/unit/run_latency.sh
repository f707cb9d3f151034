#!/usr/bin/env bash
# ==============================================================================
# run_latency.sh
# Pin-to-queue latency of uncontended appends, at several phases
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/latency
PERIOD_NS=${PERIOD_NS:-7.142}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The limits run of the testbench at its own phase, near both edges, and
# with the rx_clk and ev_clk edges coincident, which adds the cycle
RUNS=(
    "+test=limits +rx_phase=0.85 +seed=3"
    "+test=limits +rx_phase=0.02 +seed=3"
    "+test=limits +rx_phase=0.99 +seed=3"
    "+test=limits +rx_phase=0.00 +seed=3"
)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$BUILD"
cd "$ROOT"

verilator --binary --timing -j 3 --build-jobs 3 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module sora_evr_latency_tb \
    -Itb -Imodel \
    --Mdir "$BUILD/obj" -o sora_evr_latency_tb \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    rtl/*.sv model/evr_model_pkg.sv tb/sora_evr_tb.sv tests/unit/sora_evr_latency_tb.sv \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$BUILD/build.log"
    echo "BUILD FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# EXTRA adds plusargs to every run. With the bound of
# tests/cases/latency_bound_16.args the coincident-edge run must fail.
failed=0
for entry in "${RUNS[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/${name//[^A-Za-z0-9_.=,]/_}.log"
    timeout 120 "$BUILD/obj/sora_evr_latency_tb" $entry ${EXTRA:-} +period_ns=$PERIOD_NS > "$log" 2>&1
    figure=$(grep '^FIGURE pin_to_queue_cycles' "$log" | awk '{print $3}')
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if grep -q '^BENCH PASS' "$log" && [ "${verdict%%:*}" = "LATENCY PASS" ] && ! grep -q '%Error' "$log"; then
        printf "PASS  %-40s %s cycles\n" "$name" "$figure"
    else
        printf "FAIL  %-40s %s  %s\n" "$name" "${figure:-none}" "$log"
        failed=$((failed + 1))
    fi
done
printf "%d of %d runs failed\n" "$failed" "${#RUNS[@]}"
[ $failed -eq 0 ]
