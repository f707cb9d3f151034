# ==============================================================================
# defwire.py
# DEF routing text: vias, pieces and connectivity
# ==============================================================================

import re
import sys
from collections import defaultdict


class WiringError(Exception):
    pass


# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

def load_vias(lef_path, def_text=""):
    """Via name to its bottom, cut and top layers and its shapes (nm, about its centre)."""
    vias = {}
    with open(lef_path) as handle:
        lef = handle.read()
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", lef, re.M | re.S | re.I):
        layers = []
        shapes = defaultdict(list)
        layer = None
        for line in match.group(2).split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                if layer not in layers:
                    layers.append(layer)
                continue
            found = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                shapes[layer].append(tuple(int(round(float(value) * 1000)) for value in found.groups()))
        if len(layers) != 3:
            raise WiringError(f"via {match.group(1)} has layers {layers}")
        vias[match.group(1)] = {"layers": tuple(layers), "shapes": dict(shapes)}
    start = def_text.find("\nVIAS ")
    if start >= 0:
        for statement in def_text[start:def_text.find("\nEND VIAS", start)].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "+ LAYERS" not in statement:
                raise WiringError(f"DEF via {words[1]} without + LAYERS is not handled")
            layers = statement.split("+ LAYERS")[1].split()[:3]
            vias[words[1]] = {"layers": tuple(layers), "shapes": None}
    return vias


def layer_rules(lef_path):
    """Routing layer to its default width and minimum area (nm, nm2)."""
    rules = {}
    layer = None
    width = area = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if line.startswith("LAYER ") and layer is None:
                layer, width, area = words[1], None, None
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and width is None:
                width = int(round(float(words[1]) * 1000))
            elif layer and len(words) >= 2 and words[0] == "AREA" and area is None:
                area = int(round(float(words[1]) * 1e6))
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                if width is not None:
                    rules[layer] = (width, area or 0)
                layer = None
    return rules


# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

def parse(net, tokens, vias):
    """Segments, vias and patches of a DEF wiring, as a list of dicts."""
    elements = []
    index = 0
    layer = None
    point = None
    point_extension = None
    start_path = True
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            start_path = True
            index += 1
            continue
        if start_path:
            layer = token
            point = None
            point_extension = None
            start_path = False
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise WiringError(f"{net}: unparsed point {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else None
            new_point = (x, y)
            if point is not None:
                if point[0] != x and point[1] != y:
                    raise WiringError(f"{net}: diagonal segment {point} {new_point}")
                elements.append({"kind": "segment", "layer": layer, "a": point, "b": new_point,
                                 "ext_a": point_extension, "ext_b": extension})
            point_extension = extension
            point = new_point
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise WiringError(f"{net}: unparsed RECT")
            offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements.append({"kind": "patch", "layer": layer, "at": point, "offsets": offsets})
            index += 7
            continue
        if token in ("TAPER", "VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
            raise WiringError(f"{net}: {token} is not handled")
        if token not in vias:
            raise WiringError(f"{net}: unknown via or token {token}")
        bottom, cut, top = vias[token]["layers"]
        if layer not in (bottom, top):
            raise WiringError(f"{net}: via {token} placed from {layer}")
        elements.append({"kind": "via", "name": token, "at": point, "from": layer,
                         "layers": (bottom, top), "cut": cut})
        layer = top if layer == bottom else bottom
        index += 1
    return elements


def on_segment(point, a, b):
    """Whether a point lies strictly inside the centre line from a to b."""
    if a[0] == b[0] == point[0]:
        return min(a[1], b[1]) < point[1] < max(a[1], b[1])
    if a[1] == b[1] == point[1]:
        return min(a[0], b[0]) < point[0] < max(a[0], b[0])
    return False


def pieces(elements):
    """Groups of connected nodes (layer, point): ends of segments, vias, and
    points that lie on a segment's centre line. Patches join nothing."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    by_layer = defaultdict(set)
    for element in elements:
        if element["kind"] == "segment":
            by_layer[element["layer"]].update([element["a"], element["b"]])
        elif element["kind"] == "via":
            for layer in element["layers"]:
                by_layer[layer].add(element["at"])
    for element in elements:
        if element["kind"] == "segment":
            layer = element["layer"]
            join((layer, element["a"]), (layer, element["b"]))
            for point in by_layer[layer]:
                if on_segment(point, element["a"], element["b"]):
                    join((layer, point), (layer, element["a"]))
        elif element["kind"] == "via":
            join((element["layers"][0], element["at"]), (element["layers"][1], element["at"]))
    for layer, points in by_layer.items():
        for point in points:
            find((layer, point))
    groups = defaultdict(set)
    for node in parent:
        groups[find(node)].add(node)
    return list(groups.values())
