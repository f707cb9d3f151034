#!/usr/bin/env bash
# ==============================================================================
# check_macro_pin_joins.sh
# SRAM pin listing and tie split on small databases
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1
out=${BUILD:-build}/macro_pin_joins
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
rm -rf "$out"
mkdir -p "$out"
[ -f "$sram_lef" ] || { echo "check_macro_pin_joins: no SRAM LEF at $sram_lef"; exit 1; }
openroad -python -no_init -exit tests/macro_pin_joins_cases.py "$out" > "$out/cases.log" 2>&1 || {
    cat "$out/cases.log"
    echo "check_macro_pin_joins: the cases could not be made"
    exit 1
}

status=0

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------

# case, expected pins and layer ('' for none)
while read -r case expected; do
    if ! openroad -python -no_init -exit flow/macro_pin_joins.py "$out/$case.odb" "$out/$case.txt" \
            "$sram_lef" > "$out/$case.log" 2>&1; then
        echo "check_macro_pin_joins: $case: macro_pin_joins.py failed"
        tail -5 "$out/$case.log"
        status=1
        continue
    fi
    listing=$(awk '{print $2 "_" $3}' "$out/$case.txt" | sed 's|^u_sram/||' | tr '\n' ' ' | sed 's/ *$//')
    summary=$(grep -c '^macro_pin_joins: 1 nets checked' "$out/$case.log")
    if [ "$listing" != "$expected" ] || [ "$summary" != 1 ]; then
        echo "check_macro_pin_joins: $case: listed '$listing', expected '$expected'"
        tail -3 "$out/$case.log"
        status=1
    else
        echo "check_macro_pin_joins: $case: as expected ('$listing')"
    fi
done <<'CASES'
shared B_BIST_ADDR[2]_Metal2 B_BIST_ADDR[3]_Metal2 B_BIST_ADDR[7]_Metal2
guarded
alone
light
high B_BIST_ADDR[2]_Metal3 B_BIST_ADDR[3]_Metal3
near
CASES

# ------------------------------------------------------------------------------
# Inputs that must stop the script
# ------------------------------------------------------------------------------

grep -v ANTENNAPARTIALMETALAREA "$sram_lef" > "$out/no_partial.lef"
for bad in no_partial.lef missing.lef; do
    if openroad -python -no_init -exit flow/macro_pin_joins.py "$out/shared.odb" "$out/bad.txt" \
            "$out/$bad" > "$out/$bad.log" 2>&1 && grep -q '^macro_pin_joins: .* nets checked' "$out/$bad.log"; then
        echo "check_macro_pin_joins: $bad: the script gave a listing"
        status=1
    else
        echo "check_macro_pin_joins: $bad: stopped as expected"
    fi
done

# ------------------------------------------------------------------------------
# Tie split
# ------------------------------------------------------------------------------

# Each SRAM pin of the shared case must end on a net of its own with a tie,
# B_BIST_ADDR[7] (nearest the old tie) on 't', and the diode with the next
cat > "$out/split.tcl" <<EOF
read_db $out/shared.odb
set ::eco_dir [file normalize flow]
source flow/macro_ties.tcl
split_macro_ties [macro_pin_listing $out/split joins]
foreach net [[ord::get_db_block] getNets] {
  puts "net [\$net getName]: [lsort [lmap iterm [\$net getITerms] {string cat [[\$iterm getInst] getName]/[[\$iterm getMTerm] getName]}]]"
}
EOF
ADDITIONAL_LEFS=$sram_lef openroad -no_init -exit "$out/split.tcl" > "$out/split.log" 2>&1
nets=$(grep '^net ' "$out/split.log" | sed 's/^net //; s/[{}]//g')
expected='macro_tie_net_0: macro_tie_0/L_LO u_diode/A u_sram/B_BIST_ADDR[2]
macro_tie_net_1: macro_tie_1/L_LO u_sram/B_BIST_ADDR[3]
t: u_sram/B_BIST_ADDR[7] u_tie/L_LO'
if [ "$(echo "$nets" | sort)" != "$expected" ]; then
    echo "check_macro_pin_joins: split: nets after the split:"
    echo "$nets"
    tail -5 "$out/split.log"
    status=1
else
    echo "check_macro_pin_joins: split: as expected ($(grep '^macro_ties:' "$out/split.log"))"
fi

[ "$status" -eq 0 ] && echo "check_macro_pin_joins: all cases as expected"
exit $status
