#!/bin/sh
# ==============================================================================
# check_register_activity.sh
# The register activity count must fail on its bad cases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
OUT="$BUILD/register_activity_cases"
rm -rf "$OUT"
status=0

# expect_fail NAME MESSAGE GROUPS LOG: the count must fail and name the fault
expect_fail() {
    output=$(python3 flow/register_activity.py --out "$OUT/$1" --groups "$3" \
        --vcd tests/cases/register_activity_vcd.txt --log "$4")
    result=$?
    echo "$output" | tail -n 1
    if [ $result -eq 0 ]; then
        echo "check_register_activity.sh: $1 passed, a failure expected"
        status=1
    elif ! echo "$output" | grep -qF "$2"; then
        echo "check_register_activity.sh: $1 failed without '$2'"
        status=1
    fi
}

expect_fail bench_fail "did not end in BENCH PASS" \
    tests/cases/register_activity_groups.txt tests/cases/register_activity_fail.txt
expect_fail missing_register "1 registers of the group list missing from the waveform, first u_lookup.lost_register" \
    tests/cases/register_activity_missing.txt tests/cases/register_activity_pass.txt

# The good case counts three loads of tick in four cycles.
output=$(python3 flow/register_activity.py --out "$OUT/good" --groups tests/cases/register_activity_groups.txt \
    --vcd tests/cases/register_activity_vcd.txt --log tests/cases/register_activity_pass.txt)
if ! echo "$output" | grep -qE "^u_decoder.tick +always_on +4 +0.750 "; then
    echo "$output"
    echo "check_register_activity.sh: the good case does not give a load share of 0.750 for tick"
    status=1
fi

[ $status -eq 0 ] && echo "check_register_activity.sh: passed"
exit $status
