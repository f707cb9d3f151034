#!/bin/sh
# ==============================================================================
# check_views_cases.sh
# The view read-backs must fail on their bad inputs
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

PYTHON=${PYTHON_EXE:-python3}
CASES=tests/cases
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
status=0

# Runs a check on a good input, which must pass
passes() {
    label=$1
    shift
    if ! "$@"; then
        echo "check_views_cases.sh: $label fails on its good input"
        status=1
    fi
}

# Runs a check on a bad input, which must fail and report each given fault
fails() {
    label=$1
    faults=$2
    shift 2
    output=$("$@")
    result=$?
    echo "$output"
    if [ $result -eq 0 ]; then
        echo "check_views_cases.sh: $label passes its bad input"
        status=1
    fi
    echo "$faults" | while IFS= read -r fault; do
        [ -z "$fault" ] && continue
        echo "$output" | grep -qF -- "$fault" || echo "check_views_cases.sh: $label does not report '$fault'"
    done | grep . && status=1
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

passes "check_lef" "$PYTHON" tests/check_lef.py $CASES/views_block.lef $CASES/views_pin_order.txt

fails "check_lef" "data_in[1]: south at 16.320, 14.880 expected
data_out: on Metal5, Metal4 expected
VDD: supply shapes on TopMetal1, TopMetal2
TopMetal2 pin shapes on VDD
1 obstructions on TopMetal2" \
    "$PYTHON" tests/check_lef.py $CASES/views_block_bad.lef $CASES/views_pin_order.txt

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

passes "check_liberty" "$PYTHON" tests/check_liberty.py --netlist $CASES/views_block.v \
    --power-netlist $CASES/views_block_power.v --sdc $CASES/views_block.sdc \
    $CASES/views_block_slow.lib $CASES/views_block_typ.lib $CASES/views_block_fast.lib

fails "check_liberty" "port data_in[1] has no pin
clock pins ['clk', 'rst_n'], ['clk'] expected
rising_edge clk to data_out: 1.620 ns at fast, not below 1.050 ns at typ" \
    "$PYTHON" tests/check_liberty.py --netlist $CASES/views_block.v \
    --power-netlist $CASES/views_block_power.v --sdc $CASES/views_block.sdc \
    $CASES/views_block_slow.lib $CASES/views_block_typ.lib $CASES/views_block_fast_bad.lib

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

passes "check_sdc" tests/check_sdc.sh $CASES/views_block.v $CASES/views_block.sdc "$CELLS"

fails "check_sdc" "port 'data_in[2]' not found
pin 'data_register/CLK' not found" \
    tests/check_sdc.sh $CASES/views_block.v $CASES/views_block_bad.sdc "$CELLS"

[ $status -eq 0 ] && echo "check_views_cases.sh: passed"
exit $status
