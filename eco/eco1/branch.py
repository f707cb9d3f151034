#!/usr/bin/env python3
# ==============================================================================
# branch.py
# Released wires of the nets whose pins changed, trimmed to their kept pins
# ==============================================================================
#
# A released net that lost pins to removed gates and gained pins on new ones
# keeps its released wire: the branches that led only to removed pins are
# cut back, wire by wire from their dead ends, and the routing session then
# connects the added pins to what stays, at an anchor on Metal2 to Metal4
# next to them. Shapes from Via4 up are never cut, so that the frozen layers
# stay as released; a dead end reaching them stops there.
#
# Input: the placed DEF (released wiring of these nets), the pin file of the
# layout edit (net, kept/added, pin, layer, box per pin shape) and the
# technology LEF (vias). Output, one line each, tab-separated:
#   NET  wiring  DEF-WIRING         trimmed wire, as DEF routing text
#   NET  anchor  LAYER X0 Y0 X1 Y1  centre line of the wire piece next to
#                                   the added pins, which places the branch
# A net is left out when none of its pins was added and nothing was cut.

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defwire import WiringError, layer_rules, load_vias, on_segment, parse  # noqa: E402

LOWER_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}
LOWER_CUTS = {"Via1", "Via2", "Via3"}
ANCHOR_METALS = {"Metal2", "Metal3", "Metal4"}
# A wire end counts as on a pin when it lies within this distance of the
# pin's shape on the same layer (database units, 1 nm)
PIN_TOLERANCE = 50
# The anchor reaches this far along the kept wire from its point
ANCHOR_LENGTH = 2000
# Manufacturing grid, database units
GRID = 5

parser = argparse.ArgumentParser()
parser.add_argument("placed_def")
parser.add_argument("pins")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"branch: {message}")


with open(arguments.placed_def) as handle:
    text = handle.read()
try:
    vias = load_vias(arguments.tech_lef, text)
except WiringError as error:
    fail(str(error))
rules = layer_rules(arguments.tech_lef)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

pins = defaultdict(lambda: {"kept": defaultdict(list), "added": defaultdict(list)})
with open(arguments.pins) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8 or fields[1] not in ("kept", "added"):
            fail(f"unparsed pin line: {line!r}")
        net, kind, pin, layer = fields[:4]
        box = tuple(int(value) for value in fields[4:])
        pins[net][kind][pin].append((layer, box))
if not pins:
    fail(f"no nets in {arguments.pins}")

# ------------------------------------------------------------------------------
# Wiring of the nets
# ------------------------------------------------------------------------------

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"no NETS section in {arguments.placed_def}")
wirings = {}
for statement in text[start:end].split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in pins:
        continue
    routed = statement.find("+ ROUTED")
    if routed < 0:
        fail(f"net {words[1]} has no wiring")
    wiring = re.split(r"\s\+\s", statement[routed + len("+ ROUTED"):])[0]
    wirings[words[1]] = wiring.split()
missing = sorted(set(pins) - set(wirings))
if missing:
    fail(f"nets not in {arguments.placed_def}: {missing[:10]}")


# ------------------------------------------------------------------------------
# Trimming
# ------------------------------------------------------------------------------


def touches(layer, point, shapes):
    for shape_layer, (x0, y0, x1, y1) in shapes:
        if shape_layer == layer and x0 - PIN_TOLERANCE <= point[0] <= x1 + PIN_TOLERANCE \
                and y0 - PIN_TOLERANCE <= point[1] <= y1 + PIN_TOLERANCE:
            return True
    return False


def point_text(point, extension):
    return f"( {point[0]} {point[1]}{'' if extension is None else ' ' + extension} )"


report = []
out_lines = []
trimmed_total = 0
for net in sorted(pins):
    try:
        elements = parse(net, wirings[net], vias)
    except WiringError as error:
        fail(str(error))
    # Edges: segments split at every node of their layer that lies on them,
    # and vias; patches hang on a node
    nodes = set()
    for element in elements:
        if element["kind"] == "segment":
            nodes.add((element["layer"], element["a"]))
            nodes.add((element["layer"], element["b"]))
        elif element["kind"] == "via":
            nodes.add((element["layers"][0], element["at"]))
            nodes.add((element["layers"][1], element["at"]))
    by_layer = defaultdict(list)
    for layer, point in nodes:
        by_layer[layer].append(point)
    edges = []
    for element in elements:
        if element["kind"] == "segment":
            a, b = element["a"], element["b"]
            inner = [p for p in by_layer[element["layer"]] if on_segment(p, a, b)]
            chain = [a] + sorted(inner, key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1])) + [b]
            for index in range(len(chain) - 1):
                edges.append({"kind": "segment", "layer": element["layer"],
                              "ends": ((element["layer"], chain[index]), (element["layer"], chain[index + 1])),
                              "ext_a": element["ext_a"] if index == 0 else None,
                              "ext_b": element["ext_b"] if index == len(chain) - 2 else None,
                              "lower": element["layer"] in LOWER_METALS})
        elif element["kind"] == "via":
            edges.append({"kind": "via", "name": element["name"], "from": element["from"],
                          "ends": ((element["layers"][0], element["at"]), (element["layers"][1], element["at"])),
                          "lower": element["cut"] in LOWER_CUTS})
    kept_shapes = [shape for shapes in pins[net]["kept"].values() for shape in shapes]
    terminals = {node for node in nodes if touches(node[0], node[1], kept_shapes)}

    # The anchor: the point of the released wire on Metal2 to Metal4 nearest
    # to the added pins' centre, found before trimming, so that the wire
    # that led towards the removed pins stays as far as it serves the added
    # ones. A point inside a wire piece splits it.
    added = pins[net]["added"]
    anchor = None
    if added:
        centres = [((x0 + x1) // 2, (y0 + y1) // 2)
                   for shapes in added.values() for _, (x0, y0, x1, y1) in shapes]
        cx = sum(p[0] for p in centres) // len(centres)
        cy = sum(p[1] for p in centres) // len(centres)
        best = None
        for index, edge in enumerate(edges):
            if edge["kind"] == "segment":
                if edge["layer"] not in ANCHOR_METALS:
                    continue
                (layer, a), (_, b) = edge["ends"]
                nx = min(max(cx, min(a[0], b[0])), max(a[0], b[0]))
                ny = min(max(cy, min(a[1], b[1])), max(a[1], b[1]))
                # On the manufacturing grid (5 nm), within the piece
                nx = min(max(GRID * round(nx / GRID), min(a[0], b[0])), max(a[0], b[0]))
                ny = min(max(GRID * round(ny / GRID), min(a[1], b[1])), max(a[1], b[1]))
                candidates = [(layer, (nx, ny))]
            else:
                candidates = [end for end in edge["ends"] if end[0] in ANCHOR_METALS]
            for layer, point in candidates:
                distance = abs(point[0] - cx) + abs(point[1] - cy)
                if best is None or distance < best[0]:
                    best = (distance, index, (layer, point))
        if best is None:
            fail(f"{net}: no released wire on Metal2 to Metal4 for the branch")
        distance, index, anchor = best
        if anchor not in edges[index]["ends"]:
            edge = edges[index]
            first, second = edge["ends"]
            edges[index] = dict(edge, ends=(first, anchor), ext_b=None)
            edges.append(dict(edge, ends=(anchor, second), ext_a=None))
        nodes.add(anchor)
        terminals.add(anchor)
    for pin, shapes in pins[net]["kept"].items():
        if not any(touches(node[0], node[1], shapes) for node in nodes):
            fail(f"{net}: the released wire reaches no shape of the kept pin {pin}")

    incident = defaultdict(set)
    for index, edge in enumerate(edges):
        for node in edge["ends"]:
            incident[node].add(index)
    alive = set(range(len(edges)))
    queue = [node for node in nodes if len(incident[node]) == 1 and node not in terminals]
    while queue:
        node = queue.pop()
        if len(incident[node]) != 1 or node in terminals:
            continue
        index = next(iter(incident[node]))
        if not edges[index]["lower"]:
            continue
        alive.discard(index)
        for end_node in edges[index]["ends"]:
            incident[end_node].discard(index)
            if len(incident[end_node]) == 1 and end_node not in terminals:
                queue.append(end_node)
    cut = len(edges) - len(alive)

    # A node left with vias alone on its layer, where a wire piece was cut,
    # keeps a stub of that piece long enough for the layer's minimum area:
    # the via enclosures alone broke Metal2's minimum area in run r24.
    patched = {(element["layer"], element["at"]) for element in elements if element["kind"] == "patch"}
    stubbed = set()
    for index in range(len(edges)):
        edge = edges[index]
        if index in alive or edge["kind"] != "segment":
            continue
        for node in edge["ends"]:
            if node in stubbed or node in patched or not incident[node]:
                continue
            if any(edges[other]["kind"] == "segment" for other in incident[node]):
                continue
            layer, point = node
            width, area = rules[layer]
            far = edge["ends"][1][1] if edge["ends"][0] == node else edge["ends"][0][1]
            span = abs(far[0] - point[0]) + abs(far[1] - point[1])
            reach = min(span, GRID * -(-(area // width - width) // GRID) + 4 * GRID)
            end = (point[0] + reach * ((far[0] > point[0]) - (far[0] < point[0])),
                   point[1] + reach * ((far[1] > point[1]) - (far[1] < point[1])))
            edges.append({"kind": "segment", "layer": layer, "ends": (node, (layer, end)),
                          "ext_a": None, "ext_b": None, "lower": True})
            alive.add(len(edges) - 1)
            incident[node].add(len(edges) - 1)
            incident[(layer, end)].add(len(edges) - 1)
            stubbed.add(node)

    # What stays must hold every kept pin in one piece
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index in alive:
        a, b = edges[index]["ends"]
        parent[find(a)] = find(b)
    roots = {find(node) for node in terminals if incident[node]}
    if len(roots) != 1:
        fail(f"{net}: the trimmed wire is in {len(roots)} pieces at its kept pins")
    live_nodes = {node for index in alive for node in edges[index]["ends"]}
    for pin, shapes in pins[net]["kept"].items():
        if not any(touches(node[0], node[1], shapes) for node in live_nodes):
            fail(f"{net}: trimming cut the kept pin {pin} off")

    if cut == 0 and not added:
        continue
    trimmed_total += cut

    # The anchor piece: up to ANCHOR_LENGTH of the longest kept wire piece on
    # the anchor's layer that ends at the anchor, or the anchor point alone.
    # It places the branch's global route.
    if added:
        layer, point = anchor
        if not any(anchor in edges[index]["ends"] for index in alive):
            fail(f"{net}: the anchor was cut off")
        lo = hi = point
        longest = 0
        for index in alive:
            edge = edges[index]
            if edge["kind"] != "segment" or anchor not in edge["ends"]:
                continue
            other = edge["ends"][1][1] if edge["ends"][0] == anchor else edge["ends"][0][1]
            length = abs(other[0] - point[0]) + abs(other[1] - point[1])
            if length <= longest:
                continue
            longest = length
            reach = min(length, ANCHOR_LENGTH)
            end = (point[0] + reach * ((other[0] > point[0]) - (other[0] < point[0])),
                   point[1] + reach * ((other[1] > point[1]) - (other[1] < point[1])))
            lo = (min(point[0], end[0]), min(point[1], end[1]))
            hi = (max(point[0], end[0]), max(point[1], end[1]))
        out_lines.append(f"{net}\tanchor\t{layer}\t{lo[0]}\t{lo[1]}\t{hi[0]}\t{hi[1]}")

    # Trimmed wiring as DEF text, with its patches
    paths = []
    for index in sorted(alive):
        edge = edges[index]
        if edge["kind"] == "segment":
            (layer, a), (_, b) = edge["ends"]
            paths.append(f"{layer} {point_text(a, edge['ext_a'])} {point_text(b, edge['ext_b'])}")
        else:
            at = edge["ends"][0][1]
            paths.append(f"{edge['from']} {point_text(at, None)} {edge['name']}")
    live_nodes = {node for index in alive for node in edges[index]["ends"]}
    for element in elements:
        if element["kind"] == "patch" and (element["layer"], element["at"]) in live_nodes:
            x0, y0, x1, y1 = element["offsets"]
            paths.append(f"{element['layer']} {point_text(element['at'], None)} RECT ( {x0} {y0} {x1} {y1} )")
    out_lines.append(f"{net}\twiring\t{' NEW '.join(paths)}")

    upper = sum(1 for index in alive if not edges[index]["lower"])
    line = f"branch: {net}: {len(edges) - len(stubbed)} wire pieces, {cut} cut, {upper} from Via4 up kept"
    if stubbed:
        line += f", {len(stubbed)} stubs kept for minimum area"
    if added:
        line += f", {len(added)} added pins, anchor on {anchor[0]} {distance / 1000:.1f} um from their centre"
    report.append(line)

with open(arguments.out, "w") as handle:
    handle.write("# Generated by eco/eco1/branch.py from the placed DEF and the layout edit's pins\n")
    for line in out_lines:
        handle.write(line + "\n")
for line in report:
    print(line)
print(f"branch: {len(report)} released nets keep their wires, {trimmed_total} wire pieces cut")
