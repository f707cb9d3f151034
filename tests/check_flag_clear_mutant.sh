#!/usr/bin/env bash
# ==============================================================================
# check_flag_clear_mutant.sh
# Flag clear bench on the RTL and a gate-enable mutant
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build}/flag_clear_mutant
bench=tests/unit/run_flag_clear.sh
status=0

# ------------------------------------------------------------------------------
# RTL as it is
# ------------------------------------------------------------------------------

mkdir -p "$build"
BUILD=$build/rtl RTL=$(pwd)/rtl $bench > "$build/rtl.log" 2>&1
result=$?
cat "$build/rtl.log"
if [ $result -ne 0 ] || ! grep -q "^BENCH PASS$" "$build/rtl.log"; then
    echo "check_flag_clear_mutant.sh: the bench must pass on rtl/"
    status=1
fi

# ------------------------------------------------------------------------------
# Mutant
# ------------------------------------------------------------------------------

# A CONFLICT or OVERFLOW clear then opens the channel gate only together
# with the other one or with a LATE clear
mutant=$build/mutant/rtl
rm -rf "$build/mutant"
mkdir -p "$mutant"
cp rtl/*.sv "$mutant/" || exit 1
old='                           | late_clear | conflict_clear | overflow_clear;'
new='                           | late_clear | conflict_clear \& overflow_clear;'
sed -i "s/^$old\$/$new/" "$mutant/sora_evr.sv"

changes=$(diff rtl/sora_evr.sv "$mutant/sora_evr.sv")
expected=$(printf '%s\n' "< ${old//\\/}" "---" "> ${new//\\/}")
others=$(diff -r -q -x sora_evr.sv rtl "$mutant")
if [ "$(echo "$changes" | tail -n +2)" != "$expected" ] || [ -n "$others" ]; then
    echo "check_flag_clear_mutant.sh: the mutant edit did not change exactly the gate enable line"
    [ -n "$changes" ] && echo "$changes"
    [ -n "$others" ] && echo "$others"
    exit 1
fi
echo "mutant applied to $mutant/sora_evr.sv:"
echo "$changes"

BUILD=$build/mutant RTL=$(cd "$mutant" && pwd) $bench > "$build/mutant.log" 2>&1
result=$?
cat "$build/mutant.log"
if [ $result -eq 0 ]; then
    echo "check_flag_clear_mutant.sh: the bench passed on the mutant"
    status=1
elif ! grep -q "^BENCH FAIL" "$build/mutant.log" ||
     ! grep -q "^ERROR.*after the CONFLICT clear" "$build/mutant.log" ||
     ! grep -q "^ERROR.*after the OVERFLOW clear" "$build/mutant.log"; then
    echo "check_flag_clear_mutant.sh: the bench failed on the mutant without a flag clear error"
    status=1
fi

[ $status -eq 0 ] && echo "check_flag_clear_mutant.sh: passed"
exit $status
