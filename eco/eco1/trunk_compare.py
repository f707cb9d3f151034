#!/usr/bin/env python3
# ==============================================================================
# trunk_compare.py
# ECO trunk figures against the release's
# ==============================================================================

import sys
from pathlib import Path

TIME_TOLERANCE_NS = 0.002
WIRE_TOLERANCE_UM = 0.1


def is_number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


def figures(folder):
    path = Path(folder) / "trunk_figures.txt"
    if not path.is_file():
        sys.exit(f"FAIL: {path} not found")
    table = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "TRUNK" or len(words) < 4:
            sys.exit(f"FAIL: unparsed line in {path}: {line}")
        key = tuple(word for word in words[1:] if not is_number(word) and "/" not in word)
        table[key] = [word for word in words[1:] if is_number(word)]
    if not table:
        sys.exit(f"FAIL: no figures in {path}")
    return table


if len(sys.argv) != 3:
    sys.exit("usage: trunk_compare.py RELEASE_TRUNK_DIR ECO_TRUNK_DIR")
release = figures(sys.argv[1])
eco = figures(sys.argv[2])

failures = []
if set(release) != set(eco):
    failures.append(f"figures differ in kind: {sorted(set(release) ^ set(eco))}")
worst = 0.0
for key in sorted(set(release) & set(eco)):
    old, new = release[key], eco[key]
    if len(old) != len(new):
        failures.append(f"{' '.join(key)}: {old} against {new}")
        continue
    for before, after in zip(old, new):
        if "." not in before and "." not in after:
            if before != after:
                failures.append(f"{' '.join(key)}: {before} against {after}")
            continue
        tolerance = WIRE_TOLERANCE_UM if "trunk_wire" in key else TIME_TOLERANCE_NS
        difference = abs(float(after) - float(before))
        if "trunk_wire" not in key:
            worst = max(worst, difference)
        if difference > tolerance:
            failures.append(f"{' '.join(key)}: {before} against {after}, {difference:.4f} over {tolerance}")

for failure in failures:
    print(f"FAIL: {failure}")
print(f"trunk figures compared: {len(release)}, largest time difference {worst * 1000:.1f} ps")
if failures:
    print("TRUNK COMPARE FAIL")
    sys.exit(1)
print("TRUNK COMPARE PASS")
