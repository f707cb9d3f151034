#!/bin/sh
# ==============================================================================
# check_trunk_report.sh
# The trunk report must fail on its bad case
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

output=$(python3 flow/trunk_report.py --figures tests/cases/trunk_figures_bad.txt)
status=$?
echo "$output"

if [ $status -ne 1 ]; then
    echo "check_trunk_report.sh: the report returned $status on the bad case, 1 expected"
    exit 1
fi

# Each planted fault must be reported.
missing=0
for expected in \
    "slow corner, func mode: gate arrival spread 0.360" \
    "slow corner, shift mode: insertion delay, worst 3.211" \
    "typ corner, func mode: gate arrivals missing for ['channel5']" \
    "typ corner, shift mode: gate line malformed" \
    "fast corner, func mode: flops behind a gate 0.700" \
    "fast corner, shift mode: derated insertion delay is not above the plain one"
do
    if ! echo "$output" | grep -qF "FAIL: $expected"; then
        echo "check_trunk_report.sh: no report of '$expected'"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    exit 1
fi

# A count of flops behind register-level gates above those behind regional
# gates is refused.
if ! python3 flow/trunk_report.py --figures tests/cases/trunk_figures_register_bad.txt \
        | grep -qF "FAIL: slow corner, func mode: flops behind register-level gates do not lie within"; then
    echo "check_trunk_report.sh: no report of the register-level gate count"
    exit 1
fi

# Sessions whose parasitics are not their corner's are refused: the slow
# sessions read the nominal extraction (factor 1 in the file and the trunk's
# wire capacitance equal to the typical session's), and a fast session reads
# a file whose header gives 0.88 but whose capacitance is the typical one.
output=$(python3 flow/trunk_report.py --figures tests/cases/trunk_figures_nominal_slow.txt)
status=$?
echo "$output"
if [ $status -ne 1 ]; then
    echo "check_trunk_report.sh: the report returned $status on nominal slow parasitics, 1 expected"
    exit 1
fi
for expected in \
    "slow corner, func mode: capacitance scale of parasitics 1.000 against == 1.12" \
    "slow corner, shift mode: capacitance scale of parasitics 1.000 against == 1.12" \
    "slow corner, func mode: trunk wire capacitance 1.000 times the typical corner's against 1.12" \
    "slow corner, shift mode: trunk wire capacitance 1.000 times the typical corner's against 1.12" \
    "fast corner, shift mode: trunk wire capacitance 1.000 times the typical corner's against 0.88"
do
    if ! echo "$output" | grep -qF "FAIL: $expected"; then
        echo "check_trunk_report.sh: no report of '$expected'"
        exit 1
    fi
done

# The same figures without the faults pass.
if ! python3 flow/trunk_report.py --figures tests/cases/trunk_figures_good.txt >/dev/null; then
    echo "check_trunk_report.sh: the report fails on its good case"
    exit 1
fi
echo "check_trunk_report.sh: passed"
