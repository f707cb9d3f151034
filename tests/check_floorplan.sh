#!/bin/sh
# ==============================================================================
# check_floorplan.sh
# The floorplan check must fail on its bad case
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

output=$(python3 flow/check_floorplan.py tests/cases/floorplan_bad.json constraints/pin_order.txt \
    tests/cases/floorplan_bad.mk)
status=$?
echo "$output"

if [ $status -ne 1 ]; then
    echo "check_floorplan.sh: the check returned $status on the bad case, 1 expected"
    exit 1
fi

# Each planted fault must be reported.
missing=0
for expected in \
    "die [0.0, 0.0, 3664.8, 941.22] is not the fixed outline" \
    "floorplan utilization 48.0% is not within 52.5% to 55.0%" \
    "placed utilization 61.2% is over 60.0%" \
    "channel 3 SRAM is R0, not MX" \
    "action-list SRAM pins do not face south" \
    "12 lookup cells outside the lookup region" \
    "link_data[3] is at west 521.22 on Metal3, not at west 516.18" \
    "reg_ack is on the east edge" \
    "pulse_out is not in channel order" \
    "chain 5 holds 700 flops" \
    "chain 12 ends on a synchronizer's first stage" \
    "routing layers are Metal2 to TopMetal1"
do
    if ! echo "$output" | grep -qF "FAIL: $expected"; then
        echo "check_floorplan.sh: no report of '$expected'"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    exit 1
fi
echo "check_floorplan.sh: passed"
