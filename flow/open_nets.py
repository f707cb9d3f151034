# ==============================================================================
# open_nets.py
# Nets of a routed database whose wires leave their pins in more than one piece
# ==============================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -no_init -exit flow/open_nets.py DB OUT [--clock-only]
#
# The repair stage calls it after each routing of its own: the detailed
# router can leave a clock net of the trunk that it rewrote in two pieces and
# report no violation (run r26: two branch nets on Metal4; run r31's func
# session: ev_clk_trunk_tree_west_2, ev_clk_trunk_stem_3 and
# ev_clk_branch_channel6_1_2, the stem with a 9.7 um gap on Metal4 between a
# Via4 and a Via3). Each wire segment and each via's metal boxes are
# rectangles, and so is each pin shape of the net's instance pins and ports;
# rectangles on one layer that overlap or touch are joined, and so are the
# boxes of one via and the shapes of one pin. A net is open when its pins
# lie in more than one joined piece, or when it has no wire and two pins or
# more. Patches (the router's minimum-area rectangles) are left out, since
# they join nothing.
#
# OUT gets one line for each open net: its name and the number of pieces
# that hold its pins. The last line of standard output is
# 'open_nets: N nets checked, M open'. A net that can't be read stops the
# script with an error.

import sys

import odb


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


def net_pieces(net):
    """Number of joined pieces that hold the net's pins, or None for a net with fewer than two pins"""
    pieces = Pieces()
    layers = {}
    terminals = []

    def shape(layer, x0, y0, x1, y1, node):
        layers.setdefault(layer, []).append((x0, y0, x1, y1, node))

    for iterm in net.getITerms():
        node = pieces.add()
        terminals.append(node)
        found = False
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shape(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), node)
                found = True
        if not found:
            raise RuntimeError(f"pin {iterm.getName()} of net {net.getName()} has no shape on a routing layer")
    for bterm in net.getBTerms():
        node = pieces.add()
        terminals.append(node)
        found = False
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), node)
                found = True
        if not found:
            raise RuntimeError(f"port {bterm.getName()} of net {net.getName()} has no pin shape")
    if len(terminals) < 2:
        return None
    wire = net.getWire()
    if wire is None:
        return len(terminals)

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            item = path_shape.shape
            node = pieces.add()
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    raise RuntimeError(f"net {net.getName()}: a block via, which this script does not read")
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        shape(layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), node)
            else:
                shape(item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), node)

    for rects in layers.values():
        join_touching(pieces, rects)
    return len({pieces.find(node) for node in terminals})


def main(argv):
    args = [arg for arg in argv if not arg.startswith("--")]
    options = [arg for arg in argv if arg.startswith("--")]
    if len(args) != 2 or any(option != "--clock-only" for option in options):
        sys.exit("usage: open_nets.py DB OUT [--clock-only]")
    database, out = args
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"open_nets: no block in {database}")
    block = chip.getBlock()
    checked = 0
    open_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if "--clock-only" in options and net.getSigType() != "CLOCK":
            continue
        count = net_pieces(net)
        if count is None:
            continue
        checked += 1
        if count > 1:
            open_nets.append((net.getName(), count))
    with open(out, "w") as handle:
        for name, count in open_nets:
            handle.write(f"{name} {count}\n")
    for name, count in open_nets[:20]:
        print(f"open_nets: {name} in {count} pieces")
    print(f"open_nets: {checked} nets checked, {len(open_nets)} open")


main(sys.argv[1:])
