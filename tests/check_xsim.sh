#!/bin/sh
# ==============================================================================
# check_xsim.sh
# The four-state run must fail on an unreset acknowledge
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
output=$(XSIM_OUT="$BUILD/xsim_bad" tests/xsim.sh tests/cases/xsim_reg_ack_no_reset.patch)
status=$?
echo "$output"

if [ $status -eq 0 ]; then
    echo "check_xsim.sh: the run passed with reg_ack out of reset"
    exit 1
fi

# The failure must come from the planted fault, not from the build.
if ! echo "$output" | grep -qE "^reg_ack +[0-9]+ +[1-9][0-9]* +"; then
    echo "check_xsim.sh: no unknown reg_ack reported"
    exit 1
fi
echo "check_xsim.sh: passed"
