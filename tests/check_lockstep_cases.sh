#!/usr/bin/env bash
# ==============================================================================
# check_lockstep_cases.sh
# Each bad gate case must fail the lockstep compare
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build}
status=0
count=0

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# A case passes here only when its run ends with a port mismatch. A build
# error or a missed coverage point is no proof that the compare works.
for case_file in tests/cases/lockstep_*.sed; do
    [ -e "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .sed)
    unit=$(sed -n -E 's/^# unit: *([a-z_]+) *$/\1/p' "$case_file")
    if [ -z "$unit" ]; then
        echo "$name: no unit line"
        status=1
        continue
    fi
    log=$build/lockstep_cases/$name.log
    mkdir -p "$(dirname "$log")"
    BUILD="$build/lockstep_cases/$name" tests/unit/run_lockstep.sh --short --edit "$case_file" "$unit" \
        > "$log" 2>&1
    result=$?
    first=$(grep -m 1 "^ *MISMATCH" "$log" | sed 's/^ *//')
    if [ $result -eq 0 ]; then
        echo "$name: the lockstep compare passed on the bad case (see $log)"
        status=1
    elif grep -q "build error\|changes nothing\|names no file" "$log" || [ -z "$first" ]; then
        echo "$name: failed without a mismatch (see $log)"
        status=1
    else
        echo "$name: caught, $first"
    fi
done

if [ $count -eq 0 ]; then
    echo "check_lockstep_cases.sh: no bad case in tests/cases"
    status=1
fi
[ $status -eq 0 ] && echo "check_lockstep_cases.sh: passed ($count cases)"
exit $status
