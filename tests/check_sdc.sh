#!/bin/sh
# ==============================================================================
# check_sdc.sh
# Written constraints read by OpenSTA on a netlist
# ==============================================================================

fail() {
    echo "check_sdc: $1"
    echo "SDC FAIL: ${sdc:-no constraints named}"
    exit 1
}

if [ $# -lt 3 ]; then
    fail "usage: check_sdc.sh NETLIST SDC LIBERTY..."
fi
netlist=$1
sdc=$2
shift 2
for file in "$netlist" "$sdc" "$@"; do
    [ -f "$file" ] || fail "no file $file"
done
command -v sta >/dev/null || fail "no sta on the path"

top=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist" | tail -n 1)
[ -n "$top" ] || fail "no module in $netlist"

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

work=$(mktemp -d) || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

cat > "$work/read.tcl" <<'TCL'
foreach liberty $::env(CHECK_SDC_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_SDC_NETLIST)
link_design $::env(CHECK_SDC_TOP)
if {[catch {read_sdc $::env(CHECK_SDC_FILE)} message]} {
    puts "check_sdc: read_sdc stopped: $message"
    exit 1
}
set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "check_sdc: read to the end, clocks: $names"
exit 0
TCL

CHECK_SDC_LIBERTY="$*" CHECK_SDC_NETLIST=$netlist CHECK_SDC_TOP=$top CHECK_SDC_FILE=$sdc \
    timeout 600 sta -no_init -no_splash -exit "$work/read.tcl" > "$work/sta.log" 2>&1
result=$?
cat "$work/sta.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The clock list is printed only after the whole file was read.
reasons=""
[ $result -eq 0 ] || reasons="sta ended with status $result"
if ! grep -q "^check_sdc: read to the end, clocks: ." "$work/sta.log"; then
    reasons="$reasons${reasons:+, }no clock read to the end of the file"
fi
messages=$(grep -cE "(Warning|Error)( [0-9]+)?:" "$work/sta.log")
unmatched=$(grep -E "(Warning|Error)( [0-9]+)?:" "$work/sta.log" | grep -c "not found")
if [ "$messages" -ne 0 ]; then
    reasons="$reasons${reasons:+, }$messages warnings or errors, $unmatched of them for an object not found"
fi
[ -z "$reasons" ] || fail "$reasons"
echo "SDC PASS: $sdc on $top"
