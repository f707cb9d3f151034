# ==============================================================================
# macro_pin_joins.py
# SRAM inputs joined to other gates below any diode, with an estimated ratio
# ==============================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -no_init -exit flow/macro_pin_joins.py DB OUT LEF...
#
# Each SRAM input carries part of the antenna limit in the SRAM's own metal,
# which its abstract gives only as ANTENNAPARTIALMETALAREA (the LEF files
# named, read here since the database does not keep it). The kit's deck with
# each diode counted only from the metal that joins it (make antenna) read
# 231.0 on Metal2 in run r42 for three tied BIST address pins of one SRAM
# joined on Metal2 to each other and to a riser, which reached their diodes
# and their tie cell only through Metal3.
#
# For every net with an SRAM input, and for each routing layer from the
# SRAM pins' up to the net's top, the net's wire segments, its vias' metal
# boxes and its pin shapes on that layer and below are joined where they
# overlap or touch on one layer (a via joins its boxes only when its top
# layer is included, as in open_nets.py). A piece that holds an SRAM input
# and another gate (an SRAM input or a standard cell's input) but no diode
# and no standard cell's output gets an estimated ratio: the SRAM inputs'
# own metal up to that layer plus the piece's wire, over the gate area that
# the piece joins. The abstract gives an SRAM input's gate area at a layer
# (Metal3) and does not say which of the pins' gates their own metal reaches
# below it; there the estimate takes the smallest gate of the piece alone,
# which gives 230.7 for run r42's net. Standard cells' gates count at every
# layer. The SRAM inputs of a piece whose estimate reaches LIMIT are listed
# at the lowest such layer. LIMIT is half the kit's ratio of 200, for the
# part of each figure that the estimate does not model (the SRAMs' Metal1,
# the patches).
#
# OUT gets one line for each listed pin: net name, instance/pin name, layer
# and estimate. The last line of standard output is
# 'macro_pin_joins: N nets checked, M pins listed on K nets'. A net or LEF
# file that can't be read stops the script with an error.

import sys

import odb

DIODE = "sg13g2_antennanp"
LIMIT = 100.0


def read_partial_areas(paths):
    """{(macro, pin): {layer: area}} from the ANTENNAPARTIALMETALAREA lines of LEF files"""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif words[0] == "ANTENNAPARTIALMETALAREA" and pin:
                    if len(words) < 4 or words[2] != "LAYER":
                        raise RuntimeError(f"{path}: unread line: {line.strip()}")
                    areas.setdefault((macro, pin), {})[words[3]] = float(words[1])
    if not areas:
        raise RuntimeError(f"no ANTENNAPARTIALMETALAREA in {paths}")
    return areas


class Pieces:
    """Union-find over integer nodes"""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def join_touching(pieces, rects):
    """Join the nodes of rectangles (x0, y0, x1, y1, node) on one layer that overlap or touch"""
    rects.sort()
    active = []
    for rect in rects:
        x0, y0, x1, y1, node = rect
        active = [other for other in active if other[2] >= x0]
        for ox0, oy0, ox1, oy1, onode in active:
            if oy0 <= y1 and y0 <= oy1:
                pieces.join(node, onode)
        active.append(rect)


def kind_of(iterm):
    """'sram' for an SRAM input, 'gate' for a cell input, 'guard' for a diode or a cell output"""
    master = iterm.getInst().getMaster()
    direction = iterm.getMTerm().getIoType()
    if master.getName() == DIODE:
        return "guard"
    if master.isBlock():
        return "sram" if direction == "INPUT" else "other"
    if direction == "INPUT":
        return "gate"
    if direction in ("OUTPUT", "INOUT"):
        return "guard"
    return "other"


def gate_of(iterm, levels):
    """(gate area, routing level from which it counts) of an input pin, or None"""
    model = iterm.getMTerm().getDefaultAntennaModel()
    if model is None:
        return None
    entries = model.getGateArea()
    if not entries:
        return None
    area = max(value for value, _ in entries)
    level = 1
    for value, layer in entries:
        if layer is not None:
            if layer.getName() not in levels:
                raise RuntimeError(f"gate area of {iterm.getName()} on unknown layer {layer.getName()}")
            level = max(level, levels[layer.getName()])
    return area, level


def net_listing(net, partial, levels):
    """[(pin name, layer name, estimate)] for the SRAM inputs of a net in a piece at or over LIMIT"""
    terminals = []
    for iterm in net.getITerms():
        shapes = []
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.append((layer.getRoutingLevel(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        if not shapes:
            raise RuntimeError(f"pin {iterm.getName()} of net {net.getName()} has no shape on a routing layer")
        kind = kind_of(iterm)
        gate = own = None
        if kind in ("sram", "gate"):
            gate = gate_of(iterm, levels)
            if gate is None:
                raise RuntimeError(f"input {iterm.getName()} of net {net.getName()} has no gate area")
        if kind == "sram":
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if key not in partial:
                raise RuntimeError(f"no ANTENNAPARTIALMETALAREA for {key[0]} {key[1]}")
            own = {}
            for name, area in partial[key].items():
                if name not in levels:
                    raise RuntimeError(f"partial metal area of {key[0]} {key[1]} on unknown layer {name}")
                own[levels[name]] = own.get(levels[name], 0.0) + area
        terminals.append((iterm, kind, shapes, gate, own))

    srams = [t for t in terminals if t[1] == "sram"]
    gates = [t for t in terminals if t[1] in ("sram", "gate")]
    if not srams or len(gates) < 2:
        return []

    # Wire shapes: (level, rect) for a segment, (top level, [(level, rect)]) for a via
    segments = []
    vias = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                item = path_shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        raise RuntimeError(f"net {net.getName()}: a block via, which this script does not read")
                    x, y = item.getViaXY()
                    boxes = []
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer.getType() == "ROUTING":
                            boxes.append((layer.getRoutingLevel(),
                                          (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
                    if len(boxes) < 2:
                        raise RuntimeError(f"net {net.getName()}: via {via.getName()} with fewer than two metal boxes")
                    vias.append((max(level for level, _ in boxes), boxes))
                else:
                    layer = item.getTechLayer()
                    segments.append((layer.getRoutingLevel(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))

    names = {level: name for name, level in levels.items()}
    low = min(level for t in srams for level, *_ in t[2])
    top = max({level for level, _ in segments} | {top for top, _ in vias} | {low})
    listed = {}
    for limit in range(low, top + 1):
        pieces = Pieces()
        layers = {}
        nodes = []
        for iterm, kind, shapes, gate, own in terminals:
            node = pieces.add()
            nodes.append(node)
            for level, x0, y0, x1, y1 in shapes:
                if level <= limit:
                    layers.setdefault(level, []).append((x0, y0, x1, y1, node))
        wires = []
        for level, rect in segments:
            if level <= limit:
                node = pieces.add()
                wires.append((node, (rect[2] - rect[0]) * (rect[3] - rect[1])))
                layers.setdefault(level, []).append((*rect, node))
        for via_top, boxes in vias:
            if via_top <= limit:
                node = pieces.add()
                area = sum((r[2] - r[0]) * (r[3] - r[1]) for level, r in boxes)
                wires.append((node, area))
                for level, rect in boxes:
                    layers.setdefault(level, []).append((*rect, node))
        for rects in layers.values():
            join_touching(pieces, rects)

        members = {}
        for terminal, node in zip(terminals, nodes):
            members.setdefault(pieces.find(node), []).append(terminal)
        metal = {}
        for node, area in wires:
            root = pieces.find(node)
            metal[root] = metal.get(root, 0.0) + area
        for root, group in members.items():
            if any(t[1] == "guard" for t in group):
                continue
            inputs = [t for t in group if t[1] in ("sram", "gate")]
            in_reach = [t for t in inputs if any(level <= limit for level, *_ in t[2])]
            if not any(t[1] == "sram" for t in in_reach) or len(in_reach) < 2:
                continue
            area = metal.get(root, 0.0) / 1e6
            area += sum(value for t in in_reach if t[1] == "sram"
                        for level, value in t[4].items() if level <= limit)
            joined = [t[3][0] for t in in_reach if t[3][1] <= limit]
            gate = sum(joined) if joined else min(t[3][0] for t in in_reach)
            estimate = area / gate
            if estimate < LIMIT:
                continue
            for t in in_reach:
                if t[1] == "sram":
                    name = f"{t[0].getInst().getName()}/{t[0].getMTerm().getName()}"
                    if name not in listed:
                        listed[name] = (names.get(limit, f"level{limit}"), estimate)
    return sorted((name, layer, estimate) for name, (layer, estimate) in listed.items())


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: macro_pin_joins.py DB OUT LEF...")
    database, out, *lefs = argv
    partial = read_partial_areas(lefs)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"macro_pin_joins: no block in {database}")
    block = chip.getBlock()
    levels = {layer.getName(): layer.getRoutingLevel()
              for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
    checked = 0
    lines = []
    nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if not any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
            continue
        checked += 1
        for name, layer, estimate in net_listing(net, partial, levels):
            lines.append(f"{net.getName()} {name} {layer} {estimate:.1f}")
            nets.add(net.getName())
    with open(out, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    for line in lines[:20]:
        print(f"macro_pin_joins: {line}")
    print(f"macro_pin_joins: {checked} nets checked, {len(lines)} pins listed on {len(nets)} nets")


main(sys.argv[1:])
