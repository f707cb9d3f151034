#!/bin/sh
# ==============================================================================
# check_power_report.sh
# The power report must fail on its bad cases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
OUT="$BUILD/power_report_cases"
rm -rf "$OUT"
mkdir -p "$OUT"
status=0

# expect_fail NAME MESSAGE ARGS: the report must fail and name the fault
expect_fail() {
    name=$1
    message=$2
    shift 2
    output=$(python3 flow/power_report.py "$@" --out "$OUT/$name")
    result=$?
    echo "$output" | tail -n 2
    if [ $result -eq 0 ]; then
        echo "check_power_report.sh: $name passed, a failure expected"
        status=1
    elif ! echo "$output" | grep -qF "$message"; then
        echo "check_power_report.sh: $name failed without '$message'"
        status=1
    fi
}

# A line of instances.tsv with a field missing
cp -r tests/cases/power_signoff "$OUT/signoff_bad_line"
cp tests/cases/power_instances_bad.tsv "$OUT/signoff_bad_line/power/instances.tsv"
expect_fail bad_line "instances.tsv:11: 5 fields" \
    --classes tests/cases/power_clock_cells.txt "$OUT/signoff_bad_line"

# A clock gate that the clock network listing leaves out
expect_fail loose_gate "1 clock gates in instances.tsv not classified" \
    --classes tests/cases/power_clock_cells_loose.txt tests/cases/power_signoff

# The good case passes.
if ! python3 flow/power_report.py --classes tests/cases/power_clock_cells.txt tests/cases/power_signoff \
        --out "$OUT/good" > "$OUT/good.log"; then
    cat "$OUT/good.log"
    echo "check_power_report.sh: the report fails on its good case"
    status=1
fi

[ $status -eq 0 ] && echo "check_power_report.sh: passed"
exit $status
