#!/usr/bin/env bash
# ==============================================================================
# check_open_nets.sh
# flow/open_nets.py on small databases made by tests/open_nets_cases.py:
# the connected cases must read no open net, the broken ones net 'n' open in
# the expected number of pieces
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1
out=${BUILD:-build}/open_nets
rm -rf "$out"
mkdir -p "$out"
openroad -python -no_init -exit tests/open_nets_cases.py "$out" > "$out/cases.log" 2>&1 || {
    cat "$out/cases.log"
    echo "check_open_nets: the cases could not be made"
    exit 1
}

status=0
# case, expected listing ('' for none)
while read -r case expected; do
    if ! openroad -python -no_init -exit flow/open_nets.py "$out/$case.odb" "$out/$case.txt" \
            > "$out/$case.log" 2>&1; then
        echo "check_open_nets: $case: open_nets.py failed"
        cat "$out/$case.log"
        status=1
        continue
    fi
    listing=$(tr '\n' ' ' < "$out/$case.txt" | sed 's/ *$//')
    summary=$(grep -c '^open_nets: 1 nets checked' "$out/$case.log")
    if [ "$listing" != "${expected//_/ }" ] || [ "$summary" != 1 ]; then
        echo "check_open_nets: $case: listed '$listing', expected '${expected//_/ }'"
        tail -3 "$out/$case.log"
        status=1
    else
        echo "check_open_nets: $case: as expected ('$listing')"
    fi
done <<'CASES'
joined
touching
port
gap n_2
no_via n_2
no_wire n_2
port_apart n_2
CASES

[ "$status" -eq 0 ] && echo "check_open_nets: all cases as expected"
exit $status
