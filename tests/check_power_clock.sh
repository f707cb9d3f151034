#!/bin/sh
# ==============================================================================
# check_power_clock.sh
# The clock network listing must fail on unknown clock cells
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
if [ -z "${POWER_ODB:-}" ] || [ -z "${POWER_SIGNOFF:-}" ]; then
    echo "check_power_clock.sh: POWER_ODB and POWER_SIGNOFF must name a final database and its sign-off folder"
    exit 1
fi
OUT="$BUILD/power_clock_cases"
rm -rf "$OUT"
status=0

for edit in and stray; do
    case $edit in
        and)   message="ev_clk reaches case_clock_and/A (sg13g2_and2_1), which is neither a clock cell nor a clock sink" ;;
        stray) message="unclassified case_stray_clock_cell (sg13g2_buf_16), driver of clock net case_stray_clock" ;;
    esac
    output=$(python3 flow/power_report.py "$POWER_ODB" "$POWER_SIGNOFF" --out "$OUT/$edit" \
        --edit "tests/cases/power_clock_$edit.tcl")
    result=$?
    echo "$output" | tail -n 3
    if [ $result -eq 0 ]; then
        echo "check_power_clock.sh: the listing passed with tests/cases/power_clock_$edit.tcl"
        status=1
    elif ! echo "$output" | grep -qF "$message"; then
        echo "check_power_clock.sh: no report of '$message'"
        status=1
    fi
done

[ $status -eq 0 ] && echo "check_power_clock.sh: passed"
exit $status
