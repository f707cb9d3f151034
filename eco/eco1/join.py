#!/usr/bin/env python3
# ==============================================================================
# join.py
# Trimmed released wires joined to their branches
# ==============================================================================
#
# The router may end a branch on any shape of the trimmed wire, a
# minimum-area patch or a via's enclosure among them. Such a join holds in the
# layout but not in the wire's own connectivity, which extraction follows (six
# nets had partial parasitics in run r24's first ECO). Each piece of a net
# that is not connected to the trimmed wire by wire ends, vias or centre lines
# gets the shortest straight connector to it that lies inside the net's
# existing shapes, so no metal is added. A net that still has a loose piece,
# or a pin that no wire reaches, fails.
#
# Output: the routes of the routing session with each branch net's route
# given to its released net, as its trimmed wire, the branch and the
# connectors; a released net without a branch gets its trimmed wire.

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defwire import WiringError, layer_rules, load_vias, parse, pieces  # noqa: E402

GRID = 5
PIN_TOLERANCE = 50

parser = argparse.ArgumentParser()
parser.add_argument("routes", help="routes of the routing session, NAME<tab>WIRING")
parser.add_argument("--branch", required=True, help="trimmed wires from branch.py")
parser.add_argument("--branch-nets", required=True, help="branch net to released net")
parser.add_argument("--pins", required=True, help="pin shapes of the released nets")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"join: {message}")


try:
    vias = load_vias(arguments.tech_lef)
except WiringError as error:
    fail(str(error))
widths = {layer: width for layer, (width, _) in layer_rules(arguments.tech_lef).items()}

trimmed = {}
with open(arguments.branch) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3 and fields[1] == "wiring":
            trimmed[fields[0]] = fields[2]
released_of = {}
with open(arguments.branch_nets) as handle:
    for line in handle:
        if line.strip():
            branch_name, name = line.rstrip("\n").split("\t")
            released_of[branch_name] = name
pins = defaultdict(list)
with open(arguments.pins) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        pins[fields[0]].append((fields[2], fields[3], tuple(int(value) for value in fields[4:8])))
routes = []
with open(arguments.routes) as handle:
    for line in handle:
        name, wiring = line.rstrip("\n").split("\t")
        routes.append((name, wiring))


# ------------------------------------------------------------------------------
# Shapes and connectors
# ------------------------------------------------------------------------------

def shapes_of(elements):
    shapes = defaultdict(list)
    for element in elements:
        if element["kind"] == "segment":
            half = widths[element["layer"]] // 2
            (xa, ya), (xb, yb) = element["a"], element["b"]
            ext_a = half if element["ext_a"] is None else int(element["ext_a"])
            ext_b = half if element["ext_b"] is None else int(element["ext_b"])
            if xa == xb:
                low, high = (ya - ext_a, yb + ext_b) if ya <= yb else (yb - ext_b, ya + ext_a)
                shapes[element["layer"]].append((xa - half, low, xa + half, high))
            else:
                low, high = (xa - ext_a, xb + ext_b) if xa <= xb else (xb - ext_b, xa + ext_a)
                shapes[element["layer"]].append((low, ya - half, high, ya + half))
        elif element["kind"] == "via":
            x, y = element["at"]
            for layer in element["layers"]:
                for x0, y0, x1, y1 in vias[element["name"]]["shapes"].get(layer, []):
                    shapes[layer].append((x + x0, y + y0, x + x1, y + y1))
        else:
            x, y = element["at"]
            x0, y0, x1, y1 = element["offsets"]
            shapes[element["layer"]].append((x + x0, y + y0, x + x1, y + y1))
    return shapes


def covered(layer, a, b, shapes):
    """Whether a wire of the layer's width from a to b, without extension,
    lies inside the shapes."""
    half = widths[layer] // 2
    across = [-half, -half // 2, 0, half // 2, half]
    steps = max(abs(b[0] - a[0]), abs(b[1] - a[1])) // GRID
    for step in range(steps + 1):
        x = a[0] + (b[0] - a[0]) * step // max(steps, 1)
        y = a[1] + (b[1] - a[1]) * step // max(steps, 1)
        for offset in across:
            px, py = (x + offset, y) if a[0] == b[0] else (x, y + offset)
            if not any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in shapes[layer]):
                return False
    return True


def connector(piece, main_nodes, elements, shapes):
    """Shortest straight connector inside the shapes from a node of the piece
    to a node or centre line of the main wire, on one layer."""
    targets = defaultdict(list)
    for layer, point in main_nodes:
        targets[layer].append(("point", point))
    for element in elements:
        if element["kind"] == "segment" and (element["layer"], element["a"]) in main_nodes:
            targets[element["layer"]].append(("line", element["a"], element["b"]))
    best = None
    for layer, (x, y) in piece:
        if layer not in widths:
            continue
        for target in targets[layer]:
            if target[0] == "point":
                px, py = target[1]
                if px != x and py != y:
                    continue
            else:
                (xa, ya), (xb, yb) = target[1], target[2]
                if xa == xb and min(ya, yb) <= y <= max(ya, yb):
                    px, py = xa, y
                elif ya == yb and min(xa, xb) <= x <= max(xa, xb):
                    px, py = x, ya
                else:
                    continue
            length = abs(px - x) + abs(py - y)
            if length == 0 or (best is not None and length >= best[0]):
                continue
            if covered(layer, (x, y), (px, py), shapes):
                best = (length, layer, (x, y), (px, py))
    return best


# ------------------------------------------------------------------------------
# Joining
# ------------------------------------------------------------------------------

joined = {}
report = []
for name, wiring in routes:
    target = released_of.get(name)
    if target is None:
        joined[name] = wiring
        continue
    if target not in trimmed:
        fail(f"{name}: no trimmed wire of {target}")
    text = f"{trimmed[target]} NEW {wiring}"
    try:
        elements = parse(target, text.split(), vias)
        kept_nodes = {node for group in pieces(parse(target, trimmed[target].split(), vias)) for node in group}
    except WiringError as error:
        fail(str(error))
    shapes = shapes_of(elements)
    added = []
    while True:
        groups = pieces(elements)
        main = [group for group in groups if group & kept_nodes]
        if len(main) != 1:
            fail(f"{target}: the trimmed wire is in {len(main)} pieces")
        loose = [group for group in groups if not group & kept_nodes]
        if not loose:
            break
        found = connector(loose[0], main[0], elements, shapes)
        if found is None:
            fail(f"{target}: a piece of its branch at {sorted(loose[0])[0]} meets the trimmed wire "
                 f"by no straight connector inside the net's shapes")
        length, layer, start, end = found
        elements.append({"kind": "segment", "layer": layer, "a": start, "b": end, "ext_a": "0", "ext_b": "0"})
        text += f" NEW {layer} ( {start[0]} {start[1]} 0 ) ( {end[0]} {end[1]} 0 )"
        added.append(f"{layer} {length / 1000:.3f} um")
    nodes = {node for group in pieces(elements) for node in group}
    for pin in sorted({pin for pin, _, _ in pins[target]}):
        boxes = [(layer, box) for p, layer, box in pins[target] if p == pin]
        if not any(node_layer == layer and box[0] - PIN_TOLERANCE <= x <= box[2] + PIN_TOLERANCE
                   and box[1] - PIN_TOLERANCE <= y <= box[3] + PIN_TOLERANCE
                   for layer, box in boxes for node_layer, (x, y) in nodes):
            fail(f"{target}: no wire reaches the pin {pin}")
    if target in joined:
        fail(f"{target}: two branches")
    joined[target] = text
    if added:
        report.append(f"join: {target}: {len(added)} connectors inside its shapes ({', '.join(added)})")
for name, wiring in trimmed.items():
    if name not in joined:
        joined[name] = wiring

with open(arguments.out, "w") as handle:
    for name in sorted(joined):
        handle.write(f"{name}\t{joined[name]}\n")
for line in report:
    print(line)
print(f"join: {len(released_of)} branches joined to their trimmed wires, {len(report)} of them with connectors; "
      f"{len(joined)} nets written")
