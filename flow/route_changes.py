#!/usr/bin/env python3
# ==============================================================================
# route_changes.py
# Nets whose routing differs between two DEF files
# ==============================================================================

import re
import sys


def routed_nets(path):
    with open(path) as file:
        text = file.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"route_changes: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        if routed < 0:
            nets[name] = frozenset()
            continue
        # TAPER only marks a default-width segment of a net with a rule of
        # its own; the router drops it on rewriting without moving a shape
        # where the rule's width equals the default.
        segments = re.split(r"\n\s*NEW ", statement[routed + len("+ ROUTED"):])
        nets[name] = frozenset(" ".join(segment.replace(" TAPER", "").split()) for segment in segments)
    return nets


if len(sys.argv) != 3:
    sys.exit("usage: route_changes.py BEFORE.def AFTER.def")
before = routed_nets(sys.argv[1])
after = routed_nets(sys.argv[2])

changed = sorted(name for name in before if name in after and before[name] != after[name])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
clock = [name for name in changed if re.match(r"(ev_clk|rx_clk|reg_clk|scan_clk|channel_clk|lookup_clk|clknet|clkbuf)", name)]

print(f"nets before {len(before)}, after {len(after)}")
print(f"nets routed again {len(changed)}, of them clock nets {len(clock)}")
print(f"nets added {len(added)}, removed {len(removed)}")
print(f"nets unchanged {len(before) - len(changed) - len(removed)}")
for name in clock:
    print(f"clock net routed again: {name}")
for name in changed:
    print(f"routed again: {name}")
