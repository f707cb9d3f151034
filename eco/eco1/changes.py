#!/usr/bin/env python3
# ==============================================================================
# changes.py
# Nets whose wiring the ECO changed, clock nets refused
# ==============================================================================

import re
import sys

CLOCK_NAME = re.compile(r"(ev_clk|rx_clk|reg_clk|scan_clk|channel_clk|lookup_clk|clknet|clkbuf)")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"changes: no {name} section in {path}")
    return text[start:end]


def nets(path):
    with open(path) as handle:
        text = handle.read()
    wiring = {}
    clocks = set()
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "+ USE CLOCK" in " ".join(words) or CLOCK_NAME.search(name):
            clocks.add(name)
        routed = statement.find("+ ROUTED")
        if routed < 0:
            wiring[name] = frozenset()
            continue
        # TAPER only marks a default-width segment of a net with a rule of
        # its own; the writer may drop it without moving a shape.
        body = re.split(r"\s\+\s", statement[routed + len("+ ROUTED"):])[0]
        segments = re.split(r"\n\s*NEW ", body)
        wiring[name] = frozenset(" ".join(segment.replace(" TAPER", "").split()) for segment in segments)
    special = " ".join(section(text, "SPECIALNETS", path).split())
    return wiring, clocks, special


if len(sys.argv) != 3:
    sys.exit("usage: changes.py RELEASED.def ECO.def")
before, before_clocks, before_special = nets(sys.argv[1])
after, after_clocks, after_special = nets(sys.argv[2])

changed = sorted(name for name in before if name in after and before[name] != after[name])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
clocks = [name for name in changed + removed if name in before_clocks]
clocks += [name for name in added if name in after_clocks]

print(f"nets released {len(before)}, after the ECO {len(after)}")
print(f"nets routed again {len(changed)}, added {len(added)}, removed {len(removed)}")
print(f"special nets (supply grid) unchanged: {'yes' if before_special == after_special else 'NO'}")
print(f"clock nets among them: {len(clocks)}")
for name in clocks:
    print(f"clock net changed: {name}")
# For each net, how much of its released wiring stays: DEF paths (a wire
# piece, a via or a patch each) equal in both files, as text
for name in changed:
    kept = len(before[name] & after[name])
    print(f"routed again: {name} (released paths kept {kept} of {len(before[name])}, "
          f"new {len(after[name] - before[name])})")
partly = sum(1 for name in changed if before[name] & after[name])
print(f"nets routed again that keep part of their released wiring: {partly} of {len(changed)}")
for name in added:
    print(f"added: {name}")
for name in removed:
    print(f"removed: {name}")
if clocks or before_special != after_special:
    sys.exit("changes: the ECO changed a clock net or the supply grid")
