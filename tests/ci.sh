#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Landing checks: sign-off groups, placement and floorplan
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build}
results=$build/results/ihp-sg13g2/sora_evr/base
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED"
        failed=$((failed + 1))
    fi
}

# Sources, testbench and mutants
step signoff-function signoff run signoff/sora_evr.toml --only lock,design,bench,coverage,mutants \
    --out "$build/signoff/function"

# Flow through global placement with its own checks
step flow-place make ci-place BUILD="$build"

# Constraints and taps on the placed database
step signoff-early signoff run signoff/sora_evr.toml --early "$results/3_place.odb" \
    --out "$build/signoff/early"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
