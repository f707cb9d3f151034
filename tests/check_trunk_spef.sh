#!/bin/sh
# ==============================================================================
# check_trunk_spef.sh
# The trunk report on the routed layout must fail when a slow-corner session
# reads the nominal extraction
# ==============================================================================
#
# Needs the routed database (TRUNK_ODB) and the extraction that 'make trunk'
# left in BUILD/trunk. The slow and typical sessions of func mode are both
# handed the nominal file, trunk_typ.spef.

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
nominal=$BUILD/trunk/trunk_typ.spef
if [ -z "$TRUNK_ODB" ] || [ ! -f "$TRUNK_ODB" ]; then
    echo "check_trunk_spef.sh: FAIL: no routed database in TRUNK_ODB ('$TRUNK_ODB')"
    exit 1
fi
if [ ! -f "$nominal" ]; then
    echo "check_trunk_spef.sh: FAIL: $nominal not found; run make trunk first"
    exit 1
fi

output=$(python3 flow/trunk_report.py "$TRUNK_ODB" --out "$BUILD/trunk_nominal_slow" \
    --sessions slow:func,typ:func --spef slow="$nominal" --spef typ="$nominal")
status=$?
echo "$output"
if [ $status -ne 1 ]; then
    echo "check_trunk_spef.sh: FAIL: the report returned $status with the nominal file at the slow corner, 1 expected"
    exit 1
fi
for expected in \
    "slow corner, func mode: capacitance scale of parasitics 1.000 against == 1.12" \
    "slow corner, func mode: trunk wire capacitance 1.000 times the typical corner's against 1.12"
do
    if ! echo "$output" | grep -qF "FAIL: $expected"; then
        echo "check_trunk_spef.sh: FAIL: no report of '$expected'"
        exit 1
    fi
done
# Nothing else may fail: the typical session read its own file.
others=$(echo "$output" | grep "^FAIL: " | grep -v "^FAIL: slow corner, func mode: \(capacitance scale of parasitics\|trunk wire capacitance\)")
if [ -n "$others" ]; then
    echo "check_trunk_spef.sh: FAIL: other failures besides the slow session's parasitics:"
    echo "$others"
    exit 1
fi
echo "check_trunk_spef.sh: passed"
