# ==============================================================================
# open_nets_cases.py
# Small routed databases for the test of flow/open_nets.py (generator)
# ==============================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -no_init -exit tests/open_nets_cases.py OUTDIR
#
# Reads the kit's technology and cell LEFs from $PDK_ROOT and writes one
# database for each case into OUTDIR, each with two sg13g2_buf_1 cells and the
# net 'n' from the first one's output to the second one's input:
#
#   joined.odb     Via1 on each pin, Metal2 between them: connected
#   gap.odb        the Metal2 run in two paths 2 um apart: open, two pieces
#   no_via.odb     the second pin's Via1 left out: open, two pieces
#   no_wire.odb    no wire at all: open
#   touching.odb   the Metal2 run in two paths that meet end to end: connected
#   port.odb       a port on Metal2 as a third pin, reached by the run: connected
#   port_apart.odb the port 3 um beyond the run's end: open, two pieces

import os
import sys

import odb

outdir = sys.argv[1]
os.makedirs(outdir, exist_ok=True)
lef_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")


def build(name, route):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(lef_dir, "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(lef_dir, "sg13g2_stdcell.lef"))
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "case")
    block.setDieArea(odb.Rect(0, 0, 200000, 200000))
    master = db.findMaster("sg13g2_buf_1")
    cells = []
    for index, x in enumerate((20000, 80000)):
        inst = odb.dbInst.create(block, master, f"u{index}")
        inst.setLocation(x, 20160)
        inst.setPlacementStatus("PLACED")
        cells.append(inst)
    net = odb.dbNet.create(block, "n")
    source = cells[0].findITerm("X")
    sink = cells[1].findITerm("A")
    source.connect(net)
    sink.connect(net)
    metal1 = tech.findLayer("Metal1")
    metal2 = tech.findLayer("Metal2")
    via1 = odb.dbTechVia.create(tech, "case_via1")
    odb.dbBox.create(via1, metal1, -145, -105, 145, 105)
    odb.dbBox.create(via1, tech.findLayer("Via1"), -95, -95, 95, 95)
    odb.dbBox.create(via1, metal2, -100, -145, 100, 145)

    def centre(iterm):
        for layer, rect in iterm.getGeometries():
            if layer.getName() == "Metal1":
                return rect.xCenter(), rect.yCenter()
        raise RuntimeError("no Metal1 pin shape")

    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    route(block, net, encoder, centre(source), centre(sink), metal1, metal2, via1)
    encoder.end()
    if name == "no_wire":
        odb.dbWire.destroy(wire)
    odb.write_db(db, os.path.join(outdir, f"{name}.odb"))


def run(encoder, metal1, via1, points, start_via=True, end_via=True):
    """One path: Via1 at the first point if asked, Metal2 through the points, Via1 at the last"""
    if start_via:
        encoder.newPath(metal1, "ROUTED")
        encoder.addPoint(*points[0])
        encoder.addTechVia(via1)
    else:
        encoder.newPath(via1.getTopLayer(), "ROUTED")
        encoder.addPoint(*points[0])
    for point in points[1:]:
        encoder.addPoint(*point)
    if end_via:
        encoder.addTechVia(via1)


def joined(block, net, encoder, a, b, metal1, metal2, via1):
    level = a[1] + 2000
    run(encoder, metal1, via1, [a, (a[0], level), (b[0], level), b])


def gap(block, net, encoder, a, b, metal1, metal2, via1):
    level = a[1] + 2000
    middle = (a[0] + b[0]) // 2
    run(encoder, metal1, via1, [a, (a[0], level), (middle - 1000, level)], end_via=False)
    run(encoder, metal1, via1, [(middle + 1000, level), (b[0], level), b], start_via=False)


def touching(block, net, encoder, a, b, metal1, metal2, via1):
    level = a[1] + 2000
    middle = (a[0] + b[0]) // 2
    run(encoder, metal1, via1, [a, (a[0], level), (middle, level)], end_via=False)
    run(encoder, metal1, via1, [(middle, level), (b[0], level), b], start_via=False)


def no_via(block, net, encoder, a, b, metal1, metal2, via1):
    level = a[1] + 2000
    run(encoder, metal1, via1, [a, (a[0], level), (b[0], level), b], end_via=False)


def port_at(block, net, x, y, metal2):
    bterm = odb.dbBTerm.create(net, "p")
    bterm.setIoType("OUTPUT")
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, metal2, x - 100, y - 100, x + 100, y + 100)
    bpin.setPlacementStatus("PLACED")


def port(block, net, encoder, a, b, metal1, metal2, via1):
    joined(block, net, encoder, a, b, metal1, metal2, via1)
    port_at(block, net, b[0], a[1] + 2000, metal2)


def port_apart(block, net, encoder, a, b, metal1, metal2, via1):
    joined(block, net, encoder, a, b, metal1, metal2, via1)
    port_at(block, net, b[0] + 3000, a[1] + 2000, metal2)


for case, route in (("joined", joined), ("gap", gap), ("no_via", no_via), ("no_wire", joined),
                    ("touching", touching), ("port", port), ("port_apart", port_apart)):
    build(case, route)
    print(f"open_nets_cases: {case}.odb")
