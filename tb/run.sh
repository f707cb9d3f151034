#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Builds the testbench with Verilator and runs each case
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-/var/cache/sora_evr/bench}
PERIOD_NS=${PERIOD_NS:-7.142}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# One entry per run, each with its own rx_clk phase
RUNS=(
    "+test=traffic +rx_phase=0.25 +seed=1"
    "+test=order +rx_phase=0.60 +seed=2"
    "+test=limits +rx_phase=0.85 +seed=3"
    "+test=overflow +rx_phase=0.15 +seed=11"
    "+test=stall +rx_phase=0.40 +seed=4"
    "+test=host +rx_phase=0.10 +seed=5"
    "+test=reset_rx +rx_phase=0.70 +seed=6"
    "+test=reset_ev +rx_phase=0.35 +seed=7"
    "+test=reset_reg +rx_phase=0.55 +seed=8"
    "+test=reset_all +rx_phase=0.95 +seed=9"
    "+test=workload +rx_phase=0.50 +seed=10"
    "+test=port +rx_phase=0.80 +seed=12"
)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$BUILD"
cd "$ROOT"

# The kit's SRAM models are behavioural only with FUNCTIONAL defined
verilator --binary --timing -j 4 --build-jobs 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module sora_evr_tb \
    -Itb -Imodel \
    --Mdir "$BUILD/obj" -o sora_evr_tb \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    rtl/*.sv model/evr_model_pkg.sv tb/sora_evr_tb.sv \
    > "$BUILD/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -m 20 '%Error' "$BUILD/build.log"
    echo "BUILD FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# RANDOM_START=1 starts every flop, memory and bench variable from random values
START=""
if [ "${RANDOM_START:-0}" = "1" ]; then
    START="+verilator+rand+reset+2 +verilator+seed+7"
fi

failed=0
start=$(date +%s.%N)
for entry in "${RUNS[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/${name//[^A-Za-z0-9_.=,]/_}.log"
    begin=$(date +%s.%N)
    timeout 120 "$BUILD/obj/sora_evr_tb" $START $entry +period_ns=$PERIOD_NS > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)

    # Verilator closes every run with report lines of its own
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        printf "PASS  %-45s %6.1f s\n" "$name" "$seconds"
    else
        printf "FAIL  %-45s %6.1f s  %s\n" "$name" "$seconds" "$log"
        failed=$((failed + 1))
    fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "%d of %d runs failed, %.1f s in all\n" "$failed" "${#RUNS[@]}" "$total"
[ $failed -eq 0 ]
