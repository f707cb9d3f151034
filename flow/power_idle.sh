#!/usr/bin/env bash
# ==============================================================================
# power_idle.sh
# Idle power estimate of the final netlist
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
    echo "usage: power_idle.sh FINAL_ODB TYPICAL_SPEF OUT"
    exit 1
fi
ODB=$(realpath "$1")
SPEF=$(realpath "$2")
OUT=$(realpath -m "$3")
IDLE_CYCLES=${IDLE_CYCLES:-2500}
export TMPDIR=/tmp

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
    echo "power_idle.sh: $1"
    echo "IDLE POWER FAIL"
    exit 1
}

for file in "$ODB" "$SPEF"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

echo "read_db $ODB" > "$OUT/write_netlist.tcl"
echo "write_verilog $OUT/netlist.v" >> "$OUT/write_netlist.tcl"
openroad -no_init -no_splash -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || fail "netlist not written, see $OUT/write_netlist.log"

yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT/cells.v" \
    > "$OUT/cells.log" 2>&1 || fail "cell models not written, see $OUT/cells.log"

# Verilator refuses an instance named like a net, so every instance gets a
# suffix here, and the waveform's scopes lose it again below.
sed -E 's/^( (sg13g2_[A-Za-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+) )(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1\3_cell\4/' \
    "$OUT/netlist.v" > "$OUT/netlist_sim.v"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

verilator --binary --timing --trace -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module power_idle_tb --Mdir "$OUT/obj" -o power_idle_tb \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$OUT/cells.v" "$ROOT/tests/scan_clock_gate.sv" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$OUT/netlist_sim.v" "$ROOT/tests/power_idle_tb.sv" \
    > "$OUT/build.log" 2>&1 || fail "simulation build failed, see $OUT/build.log"

timeout 1800 "$OUT/obj/power_idle_tb" +vcd="$OUT/idle_raw.vcd" +idle_cycles="$IDLE_CYCLES" \
    > "$OUT/run.log" 2>&1
grep -E '^(ERROR|IDLE)' "$OUT/run.log"
grep -q '^IDLE PASS$' "$OUT/run.log" || fail "the idle run did not pass, see $OUT/run.log"

sed -E '/^\$enddefinitions/,$!s/^(\s*\$scope module \S+)_cell \$end/\1 $end/' \
    "$OUT/idle_raw.vcd" > "$OUT/idle.vcd" || fail "waveform not rewritten"
rm "$OUT/idle_raw.vcd"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

rm -f "$OUT/power.json"
IDLE_ODB=$ODB IDLE_SPEF=$SPEF IDLE_SDC=$ROOT/constraints/func.sdc IDLE_VCD=$OUT/idle.vcd \
IDLE_SCOPE=power_idle_tb/dut IDLE_JSON=$OUT/power.json \
    openroad -no_init -no_splash -threads 4 -exit "$ROOT/flow/power_idle.tcl" > "$OUT/power.log" 2>&1 \
    || fail "openroad failed, see $OUT/power.log"

python3 "$ROOT/flow/power_idle_report.py" "$OUT/power.json" "$OUT/power.log" "$OUT/run.log" \
    | tee "$OUT/power_idle.txt"
exit "${PIPESTATUS[0]}"
