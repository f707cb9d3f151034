#!/bin/sh
# ==============================================================================
# check_eco1_scripts.sh
# ECO wire trimming, joining and change record cases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
out=${TMPDIR:-/tmp}/check_eco1_scripts.$$
mkdir -p "$out" || exit 1
trap 'rm -rf "$out"' EXIT
status=0

fail() {
    echo "check_eco1_scripts.sh: $1"
    status=1
}

# Wire trimming: the dead branch to a removed pin goes back to the anchor
# next to the added pin, or to the Via4 that it must keep
branch() {
    python3 eco/eco1/branch.py tests/cases/eco1_branch.def tests/cases/eco1_branch_$1.pins \
        --tech-lef "$lef" --out "$out/branch_$1.txt" > "$out/branch_$1.log" 2>&1
}
if branch near && grep -q "n1: 14 wire pieces, 2 cut, 3 from Via4 up kept" "$out/branch_near.log" \
        && grep -q "NEW Metal5 ( 5000 5000 ) ( 7000 5000 ) " "$out/branch_near.txt" \
        && grep -q "NEW Metal2 ( 9000 5000 ) ( 9000 2000 ) " "$out/branch_near.txt" \
        && ! grep -q "RECT" "$out/branch_near.txt"; then
    echo "branch, added pin beside the dead branch: cut to the anchor, Metal5 kept"
else
    cat "$out/branch_near.log"
    fail "branch.py did not trim the dead branch to the anchor"
fi
if branch far && grep -q "n1: 14 wire pieces, 5 cut, 3 from Via4 up kept" "$out/branch_far.log" \
        && grep -q "NEW Metal4 ( 7000 5000 ) Via4_YX" "$out/branch_far.txt" \
        && ! grep -q "( 9000 " "$out/branch_far.txt"; then
    echo "branch, added pin away from the dead branch: cut back to the Via4"
else
    cat "$out/branch_far.log"
    fail "branch.py did not cut the dead branch back to the Via4"
fi
if python3 eco/eco1/branch.py tests/cases/eco1_branch_stub.def tests/cases/eco1_branch_stub.pins \
        --tech-lef "$lef" --out "$out/branch_stub.txt" > "$out/branch_stub.log" 2>&1 \
        && grep -q "n2: 8 wire pieces, 3 cut, 0 from Via4 up kept, 1 stubs kept for minimum area" "$out/branch_stub.log" \
        && grep -q "NEW Metal3 ( 1000 3000 ) ( 1540 3000 )$" "$out/branch_stub.txt"; then
    echo "branch, via stack left without its Metal3 piece: 0.54 um stub kept"
else
    cat "$out/branch_stub.log"
    fail "branch.py did not keep a stub for minimum area"
fi
if branch bad; then
    fail "branch.py passed a wire that reaches no shape of a kept pin"
elif grep -q "reaches no shape of the kept pin d/Q" "$out/branch_bad.log"; then
    echo "branch, kept pin off the wire: fails"
else
    cat "$out/branch_bad.log"
    fail "branch.py failed for another reason than the kept pin"
fi

# Joining: a branch that ends on a patch of the trimmed wire gets a
# connector inside the patch; one that ends apart from the wire fails
join() {
    python3 eco/eco1/join.py tests/cases/eco1_join_$1.routes --branch tests/cases/eco1_join_branch.txt \
        --branch-nets tests/cases/eco1_join_branch_nets.txt --pins tests/cases/eco1_join.pins \
        --tech-lef "$lef" --out "$out/join_$1.txt" > "$out/join_$1.log" 2>&1
}
if join patch && grep -q "n1: 1 connectors inside its shapes (Metal2 0.400 um)" "$out/join_patch.log" \
        && grep -q "NEW Metal2 ( 1000 5400 0 ) ( 1000 5000 0 )$" "$out/join_patch.txt" \
        && grep -q "^n2	Metal2 ( 3000 1000 ) ( 3000 2000 )$" "$out/join_patch.txt"; then
    echo "join, branch ending on a patch: connector inside the patch"
else
    cat "$out/join_patch.log"
    fail "join.py did not join a branch that ends on a patch"
fi
if join apart; then
    fail "join.py passed a branch apart from the trimmed wire"
elif grep -q "meets the trimmed wire by no straight connector" "$out/join_apart.log"; then
    echo "join, branch apart from the wire: fails"
else
    cat "$out/join_apart.log"
    fail "join.py failed for another reason than the loose branch"
fi

# Change record: a signal net may change, a clock net or the grid may not
changes() {
    python3 eco/eco1/changes.py tests/cases/eco1_changes_released.def tests/cases/eco1_changes_$1.def \
        > "$out/changes_$1.log" 2>&1
}
if changes signal && grep -q "routed again: n1 (released paths kept 0 of 1, new 2)" "$out/changes_signal.log"; then
    echo "changes, signal net routed again: passes"
else
    cat "$out/changes_signal.log"
    fail "changes.py did not pass a changed signal net"
fi
if changes clock; then
    fail "changes.py passed a changed clock net"
elif grep -q "clock net changed: clknet_0_ev_clk" "$out/changes_clock.log"; then
    echo "changes, clock net routed again: fails"
else
    cat "$out/changes_clock.log"
    fail "changes.py failed without naming the clock net"
fi
if changes grid; then
    fail "changes.py passed a changed supply grid"
elif grep -q "special nets (supply grid) unchanged: NO" "$out/changes_grid.log"; then
    echo "changes, supply grid changed: fails"
else
    cat "$out/changes_grid.log"
    fail "changes.py failed without naming the grid"
fi

if [ $status -eq 0 ]; then
    echo "check_eco1_scripts.sh: PASS"
else
    echo "check_eco1_scripts.sh: FAIL"
fi
exit $status
