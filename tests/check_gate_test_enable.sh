#!/bin/sh
# ==============================================================================
# check_gate_test_enable.sh
# Test enable check on good and bad netlists
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

check=flow/check_gate_test_enable.py
cases=tests/cases
status=0

# ------------------------------------------------------------------------------
# Good netlist
# ------------------------------------------------------------------------------

output=$(python3 $check $cases/gate_test_enable_good.v)
result=$?
echo "$output"
if [ $result -ne 0 ] || ! echo "$output" | grep -qF "3 gates found, 3 checked, 0 failed"; then
    echo "check_gate_test_enable.sh: the good netlist must pass with 3 gates"
    status=1
fi

# ------------------------------------------------------------------------------
# Bad netlists
# ------------------------------------------------------------------------------

# Each must fail, and for the reason given beside it
expect_fail() {
    name=$1
    reason=$2
    output=$(python3 $check $cases/gate_test_enable_$name.v)
    result=$?
    echo "$output" | grep -E "FAIL" | head -3
    if [ $result -eq 0 ]; then
        echo "check_gate_test_enable.sh: $name passed"
        status=1
    elif ! echo "$output" | grep -qF "$reason"; then
        echo "check_gate_test_enable.sh: $name failed without \"$reason\""
        status=1
    fi
}

expect_fail tied       "FAIL, driven by sg13g2_tielo"
expect_fail constant   "FAIL, tied to the constant 1'b0"
expect_fail other_port "FAIL, driven from the top port scan_mode"
expect_fail inverter   "FAIL, driven by sg13g2_inv_1"
expect_fail flop       "FAIL, driven by sg13g2_dfrbpq_1"
expect_fail undriven   "has no driver"
expect_fail no_gate    "FAIL, no sg13g2_slgcp_1"
expect_fail unparsed   "unparsed construct 'reg'"

[ $status -eq 0 ] && echo "check_gate_test_enable.sh: passed"
exit $status
