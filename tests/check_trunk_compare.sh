#!/bin/sh
# ==============================================================================
# check_trunk_compare.sh
# The ECO trunk comparison must fail on a 3 ps shift
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

if ! python3 eco/eco1/trunk_compare.py tests/cases/eco1_trunk_release tests/cases/eco1_trunk_release; then
    echo "check_trunk_compare.sh: equal figures did not pass"
    exit 1
fi

output=$(python3 eco/eco1/trunk_compare.py tests/cases/eco1_trunk_release tests/cases/eco1_trunk_shifted)
status=$?
echo "$output"
if [ $status -ne 1 ] || ! echo "$output" | grep -q "FAIL: slow func gate lookup"; then
    echo "check_trunk_compare.sh: the lookup gate moved by 3 ps was not reported"
    exit 1
fi
echo "check_trunk_compare.sh: PASS"
