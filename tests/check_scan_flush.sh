#!/bin/sh
# ==============================================================================
# check_scan_flush.sh
# The scan flush must fail on broken chain links
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
if [ -z "${SCAN_ODB:-}" ]; then
    echo "check_scan_flush.sh: SCAN_ODB names no database"
    exit 1
fi
status=0

# A cut link is found in the netlist, before any simulation.
output=$(python3 tests/scan_flush.py "$SCAN_ODB" --out "$BUILD/scan_flush_cut" \
    --edit tests/cases/scan_link_cut.sed)
result=$?
echo "$output"
if [ $result -eq 0 ]; then
    echo "check_scan_flush.sh: the flush passed with chain 5 cut"
    status=1
elif ! echo "$output" | grep -qF "chain 5: after scan_in[5] the chain reaches nothing"; then
    echo "check_scan_flush.sh: the cut of chain 5 is not reported"
    status=1
fi

# A flop that leaves shift mode keeps the netlist's chain and breaks the
# shifted pattern, so chain 3 alone must fail.
output=$(python3 tests/scan_flush.py "$SCAN_ODB" --out "$BUILD/scan_flush_enable" \
    --edit tests/cases/scan_enable_low.sed)
result=$?
echo "$output"
failed=$(echo "$output" | grep -cE "^ +[0-9]+ +[0-9]+ +[0-9a-z]+ .* FAIL$")
if [ $result -eq 0 ]; then
    echo "check_scan_flush.sh: the flush passed with a scan enable tied low"
    status=1
elif ! echo "$output" | grep -qE "^ +3 +[0-9]+ +none .* FAIL$" || [ "$failed" -ne 1 ]; then
    echo "check_scan_flush.sh: chain 3, and no other, must fail"
    status=1
fi

[ $status -eq 0 ] && echo "check_scan_flush.sh: passed"
exit $status
