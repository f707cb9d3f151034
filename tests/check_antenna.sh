#!/usr/bin/env bash
# ==============================================================================
# check_antenna.sh
# The antenna check on good, bad and broken cases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

OUT=${BUILD:-build}/antenna_cases
PYTHON=${PYTHON_EXE:-python3}
KIT_DECK=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
rm -rf "$OUT"
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Test layouts and decks
# ------------------------------------------------------------------------------

"$PYTHON" tests/antenna_cases.py "$OUT" || { echo "check_antenna.sh: cannot write the test layouts"; exit 1; }

[ -f "$KIT_DECK" ] || { echo "check_antenna.sh: no kit deck at $KIT_DECK"; exit 1; }
sed 's/^diode_presence = .*/&\n&/' "$KIT_DECK" > "$OUT/antenna_doubled.drc"
sed '/Rule Ant.g/,$d' "$KIT_DECK" > "$OUT/antenna_cut.drc"
echo 'File.write($report, "<report-database><items>")' > "$OUT/antenna_broken_report.drc"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0

# check NAME pass|fail PATTERN... -- ARGUMENTS...
check() {
    local name=$1 expected=$2 patterns=() result outcome pattern
    shift 2
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift

    "$PYTHON" flow/check_antenna.py --out "$OUT/$name" --threads 2 "$@" > "$OUT/$name.txt" 2>&1
    result=$?
    outcome=pass
    [ $result -ne 0 ] && outcome=fail

    local problem=""
    [ $outcome != "$expected" ] && problem="the check gives $outcome (status $result), not $expected"
    for pattern in "${patterns[@]}"; do
        grep -Eq "$pattern" "$OUT/$name.txt" || problem="${problem:+$problem, }no line '$pattern'"
    done
    if [ -n "$problem" ]; then
        echo "check_antenna.sh: $name: $problem"
        tail -20 "$OUT/$name.txt"
        status=1
    else
        echo "check_antenna.sh: $name: $outcome as expected ($(grep -v '^ANTENNA FAIL$' "$OUT/$name.txt" | tail -1))"
    fi
}

ITEM='^Ant\.b_Metal2 +\(100\.9,50;101\.1,51\) um \(cell antenna_case, one placement\) .*m2_ratio=2000 .*sum_m1_m2=2009\.9'

# Gate with its plate alone
check gate_plate fail '^Ant\.b_Metal1 +0$' '^Ant\.b_Metal2 +1$' "$ITEM" '^ANTENNA FAIL: 6 items$' -- \
    "$OUT/gate_plate.gds" --top sora_evr

# Diode on Metal1
check diode_metal1 pass '^ANTENNA PASS: no item in 31 categories$' -- \
    "$OUT/diode_metal1.gds" --top sora_evr

# Diode through Metal3, which only the kit deck accepts
check diode_metal3 fail '^Ant\.b_Metal2 +1$' "$ITEM" '^ANTENNA FAIL: 6 items$' -- \
    "$OUT/diode_metal3.gds" --top sora_evr
check diode_metal3_kit pass '^ANTENNA PASS: no item in 31 categories$' -- \
    "$OUT/diode_metal3.gds" --top sora_evr --deck kit
check gate_plate_kit fail '^Ant\.b_Metal2 +1$' '^ANTENNA FAIL: 6 items$' -- \
    "$OUT/gate_plate.gds" --top sora_evr --deck kit

# Runs that cannot give a verdict
check missing_gds fail '^check_antenna: no GDS at' -- \
    "$OUT/missing.gds" --top sora_evr
check wrong_top fail '^check_antenna: klayout ended with status 1' -- \
    "$OUT/gate_plate.gds" --top no_such_cell
check doubled_deck fail "has 'area.*1 : 0' 2 times, not once" -- \
    "$OUT/diode_metal1.gds" --top sora_evr --kit-deck "$OUT/antenna_doubled.drc"
check cut_deck fail '^check_antenna: the deck did not run to its end, no Ant\.g, Ant\.h, Ant\.i' -- \
    "$OUT/diode_metal1.gds" --top sora_evr --kit-deck "$OUT/antenna_cut.drc"
check broken_report fail '^check_antenna: cannot read' -- \
    "$OUT/diode_metal1.gds" --top sora_evr --deck kit --kit-deck "$OUT/antenna_broken_report.drc"
check time_limit fail '^check_antenna: klayout stopped after the time limit of 0.5 s' -- \
    "$OUT/diode_metal1.gds" --top sora_evr --timeout 0.5

[ $status -eq 0 ] && echo "check_antenna.sh: passed"
exit $status
