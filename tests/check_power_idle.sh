#!/bin/sh
# ==============================================================================
# check_power_idle.sh
# The idle power table must fail on its bad cases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

status=0

# expect_fail MESSAGE JSON POWER_LOG: the table must fail and name the fault
expect_fail() {
    output=$(python3 flow/power_idle_report.py "$2" "$3" tests/cases/power_idle_run.txt)
    result=$?
    echo "$output"
    if [ $result -eq 0 ]; then
        echo "check_power_idle.sh: the table passed with $2 and $3"
        status=1
    elif ! echo "$output" | grep -qF "$1"; then
        echo "check_power_idle.sh: no report of '$1'"
        status=1
    fi
}

# A waveform whose scope matches almost no pin of the netlist
expect_fail "230863 of 230875 pins have no activity from the waveform" \
    tests/cases/power_idle.json tests/cases/power_idle_unannotated.txt

# A power report without its clock group
expect_fail "KeyError('Clock')" tests/cases/power_idle_no_clock.json tests/cases/power_idle_power.txt

if ! python3 flow/power_idle_report.py tests/cases/power_idle.json tests/cases/power_idle_power.txt \
        tests/cases/power_idle_run.txt > /dev/null; then
    echo "check_power_idle.sh: the table fails on its good case"
    status=1
fi

[ $status -eq 0 ] && echo "check_power_idle.sh: passed"
exit $status
