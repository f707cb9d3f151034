#!/usr/bin/env python3
# ==============================================================================
# compare_caps.py
# Global-route against extracted wire capacitance of nets
# ==============================================================================

import sys


def read(path, source):
    caps = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3 or fields[0] != source:
                sys.exit(f"compare_caps: cannot read '{line.rstrip()}' in {path}")
            caps[fields[1]] = float(fields[2])
    return caps


if len(sys.argv) != 3:
    sys.exit("usage: compare_caps.py GLOBAL_ROUTE.txt EXTRACTED.txt")
planned = read(sys.argv[1], "global_route")
extracted = read(sys.argv[2], "extracted")
names = sorted(set(planned) & set(extracted))
if not names:
    sys.exit("compare_caps: no net in both files")

rows = []
for name in names:
    error = (extracted[name] - planned[name]) / planned[name] if planned[name] > 0 else float("inf")
    rows.append((error, name))
rows.sort()
errors = sorted(abs(error) for error, _ in rows)
within = sum(1 for error in errors if error <= 0.10)
print(f"{len(names)} nets; extracted over global route: median {rows[len(rows) // 2][0]:+.1%}, "
      f"largest {rows[-1][0]:+.1%}, smallest {rows[0][0]:+.1%}; {within} within 10 %")
total_planned = sum(planned[name] for name in names)
total_extracted = sum(extracted[name] for name in names)
print(f"in all: global route {total_planned:.3f} pF, extracted {total_extracted:.3f} pF, "
      f"{(total_extracted - total_planned) / total_planned:+.1%}")
large = [(error, name) for error, name in rows if planned[name] >= 0.05]
if large:
    worst = max(abs(error) for error, _ in large)
    print(f"{len(large)} nets of 0.05 pF or more at global route: largest difference {worst:.1%}, "
          f"{sum(1 for error, _ in large if abs(error) <= 0.10)} within 10 %")
for error, name in rows[-5:]:
    print(f"  {name:40s} global route {planned[name]:.4f} pF, extracted {extracted[name]:.4f} pF, {error:+.1%}")
