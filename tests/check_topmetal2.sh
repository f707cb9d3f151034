#!/bin/sh
# ==============================================================================
# check_topmetal2.sh
# The TopMetal2 check must fail on a drawn shape
# ==============================================================================

cd "$(dirname "$0")/.." || exit 1

BUILD=${BUILD:-build}
OUT=$BUILD/topmetal2
PYTHON=${PYTHON_EXE:-python3}
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Test layouts
# ------------------------------------------------------------------------------

# Both have a Metal1 and a TopMetal1 shape in a cell placed twice under the
# top. The bad one also has a TopMetal2 pin shape in that cell, so it is found
# only through the hierarchy.
"$PYTHON" - "$OUT" <<'PYTHON' || { echo "check_topmetal2.sh: cannot write the test layouts"; exit 1; }
import sys
import klayout.db as db

for name, topmetal2 in (("clean", False), ("bad", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sora_evr")
    child = layout.create_cell("strap")
    child.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 500))
    child.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 2000, 2200))
    if topmetal2:
        child.shapes(layout.layer(134, 2)).insert(db.Box(0, 0, 1800, 1800))
    for x in (0, 5000):
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(x, 0)))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PYTHON

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0

if ! "$PYTHON" flow/check_topmetal2.py "$OUT/clean.gds" --top sora_evr; then
    echo "check_topmetal2.sh: the check fails on the clean layout"
    status=1
fi

output=$("$PYTHON" flow/check_topmetal2.py "$OUT/bad.gds" --top sora_evr)
result=$?
echo "$output"
if [ $result -eq 0 ]; then
    echo "check_topmetal2.sh: the check passes a TopMetal2 shape"
    status=1
elif ! echo "$output" | grep -q "^134/2: 2 shapes"; then
    echo "check_topmetal2.sh: the two placed TopMetal2 shapes are not reported"
    status=1
fi

if "$PYTHON" flow/check_topmetal2.py "$OUT/missing.gds" >/dev/null; then
    echo "check_topmetal2.sh: the check passes a missing GDS"
    status=1
fi

[ $status -eq 0 ] && echo "check_topmetal2.sh: passed"
exit $status
