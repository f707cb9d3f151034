#!/usr/bin/env bash
# ==============================================================================
# run_lockstep.sh
# Gated units against release 1.2, cycle by cycle
# ==============================================================================

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build}/lockstep
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# First commit with release 1.2's function (the first ECO's patch applied)
reference=446c9fe

edit=""
short=0
units=()
while [ $# -gt 0 ]; do
    case $1 in
        --edit)  edit=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
        --short) short=1; shift ;;
        -*)      echo "usage: run_lockstep.sh [--edit SED_SCRIPT] [--short] [UNIT...]"; exit 2 ;;
        *)       units+=("$1"); shift ;;
    esac
done

# Unit, bench, cycles with scan_en low, cycles with the gates held open
all_units="
evr_channel     evr_channel_lockstep_tb     2000000 200000
evr_event_fifo  evr_event_fifo_lockstep_tb  2000000 200000
evr_lookup      evr_lookup_lockstep_tb      2000000 200000
evr_reg_port    evr_reg_port_lockstep_tb    2000000 200000
evr_decoder     evr_decoder_lockstep_tb     2000000 200000
"
[ ${#units[@]} -eq 0 ] && units=($(echo "$all_units" | awk 'NF { print $1 }'))

# ------------------------------------------------------------------------------
# Release 1.2 sources
# ------------------------------------------------------------------------------

# Every module of the release gets the suffix _ref, so that both versions
# compile into one bench. Without git or the commit there is nothing to
# compare against, and the test fails.
if ! command -v git > /dev/null; then
    echo "run_lockstep.sh: FAIL, git is not installed"
    exit 1
fi
if ! git -C "$repo" cat-file -e "$reference^{commit}" 2> /dev/null; then
    echo "run_lockstep.sh: FAIL, commit $reference is not in $repo"
    exit 1
fi

reference_dir=$build/reference
rm -rf "$reference_dir"
mkdir -p "$reference_dir"
files=$(git -C "$repo" ls-tree --name-only "$reference" rtl/ | grep '\.sv$')
if [ -z "$files" ]; then
    echo "run_lockstep.sh: FAIL, commit $reference has no rtl/*.sv"
    exit 1
fi
modules=$(for file in $files; do basename "$file" .sv; done | paste -sd '|')
for file in $files; do
    module=$(basename "$file" .sv)
    git -C "$repo" show "$reference:$file" | sed -E "s/\b($modules)\b/\1_ref/g" \
        > "$reference_dir/${module}_ref.sv" || exit 1
    if ! grep -qE "^module ${module}_ref\b" "$reference_dir/${module}_ref.sv"; then
        echo "run_lockstep.sh: FAIL, $file of $reference does not hold module $module"
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Current sources
# ------------------------------------------------------------------------------

# A bad case is a sed script for the files named in its "# file:" lines,
# applied to a copy of rtl/. It must change something.
current=$repo/rtl
if [ -n "$edit" ]; then
    current=$build/edited/rtl
    rm -rf "$build/edited"
    mkdir -p "$current"
    cp "$repo"/rtl/*.sv "$current/"
    targets=$(sed -n -E 's/^# file: *([A-Za-z0-9_.]+) *$/\1/p' "$edit")
    if [ -z "$targets" ]; then
        echo "run_lockstep.sh: FAIL, $edit names no file"
        exit 1
    fi
    for target in $targets; do
        sed -i -E -f "$edit" "$current/$target" || exit 1
    done
    if diff -q -r "$repo/rtl" "$current" > /dev/null; then
        echo "run_lockstep.sh: FAIL, $edit changes nothing in rtl/"
        exit 1
    fi
    echo "run_lockstep.sh: current RTL edited by $edit:"
    diff -r "$repo/rtl" "$current" | sed 's/^/    /'
fi

# True when the unit's port list declares scan_en
has_scan_en() {
    awk -v module="$1" '
        $1 == "module" && $2 == module { inside = 1 }
        inside && /scan_en/ { found = 1 }
        inside && /^\);/ { exit }
        END { exit !found }
    ' "$current/$1.sv"
}

# ------------------------------------------------------------------------------
# Builds and runs
# ------------------------------------------------------------------------------

status=0
for unit in "${units[@]}"; do
    line=$(echo "$all_units" | awk -v unit="$unit" '$1 == unit')
    if [ -z "$line" ]; then
        echo "$unit: FAIL, no lockstep bench for this unit"
        status=1
        continue
    fi
    read -r _ bench cycles open_cycles <<< "$line"
    out=$build/$unit
    rm -rf "$out"
    mkdir -p "$out"

    defines=""
    port_note="no scan_en port"
    if has_scan_en "$unit"; then
        defines="-DCURRENT_SCAN_EN"
        port_note="scan_en port connected"
    fi
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            -Werror-PINMISSING -DFUNCTIONAL $defines --x-initial 0 --top-module "$bench" \
            -I"$repo/tests/unit" -y "$current" -y "$reference_dir" -y "$sram" +libext+.sv+.v \
            --Mdir "$out/obj" -o "$bench" \
            "$repo/tests/unit/$bench.sv" \
            "$repo/tests/scan_clock_gate.sv" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            > "$out/build.log" 2>&1; then
        echo "$unit: FAIL, build error (see $out/build.log)"
        grep -m 5 "%Error" "$out/build.log" | sed 's/^/    /'
        status=1
        continue
    fi

    for scan in 0 1; do
        run_cycles=$cycles
        [ "$scan" -eq 1 ] && run_cycles=$open_cycles
        [ "$short" -eq 1 ] && run_cycles=50000
        log=$out/run_scan_en_$scan.log
        timeout 600 "$out/obj/$bench" +cycles="$run_cycles" +seed="$((${SEED:-1} + 1000 * scan))" +scan_en="$scan" \
            > "$log" 2>&1
        result=$?
        grep -E "^(MISMATCH|LOCKSTEP|$unit:)|%Error|Assertion" "$log" | head -20 | sed 's/^/    /'
        if [ $result -eq 0 ] && grep -q "^LOCKSTEP PASS $unit\$" "$log" &&
           ! grep -qE "^MISMATCH|%Error|Assertion failed" "$log"; then
            echo "$unit: PASS with scan_en $scan ($run_cycles cycles, $port_note)"
        else
            echo "$unit: FAIL with scan_en $scan (exit $result, see $log)"
            status=1
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "run_lockstep.sh: passed (${units[*]})"
else
    echo "run_lockstep.sh: FAILED"
fi
exit $status
