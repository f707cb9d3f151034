# ==============================================================================
# macro_pin_joins_cases.py
# Small routed databases for flow/macro_pin_joins.py (generator)
# ==============================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -no_init -exit tests/macro_pin_joins_cases.py OUTDIR
#
# Reads the kit's technology, cell and SRAM LEFs from $PDK_ROOT and writes
# one database for each case into OUTDIR. Each holds one
# RM_IHPSG13_2P_256x32_c2_bm_bist, a tie-low cell and a diode below its
# leftmost pin, and the net 't' from the tie to some of the SRAM's
# bottom-edge pins:
#
#   shared.odb   B_BIST_ADDR[2], [3], [7] joined on Metal2, which reaches the
#                diode and the tie only through Metal3: listed
#   guarded.odb  as shared, with the diode on the Metal2 run by a Via1: none
#   alone.odb    B_BIST_ADDR[2] alone, through Metal3 as in shared: none
#   light.odb    B_BM[4] and B_BM[5] joined on Metal2 as in shared: none,
#                since their own metal is small
#   high.odb     B_BIST_ADDR[2] and [3] joined on Metal3 with a 100 um run,
#                which reaches the diode and the tie through Metal4: listed
#                on Metal3
#   near.odb     as high with a 10 um run: none, since on Metal3 both gates
#                count

import os
import sys

import odb

outdir = sys.argv[1]
os.makedirs(outdir, exist_ok=True)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
UM = 1000


def via(tech, name, bottom, cut, top):
    definition = odb.dbTechVia.create(tech, name)
    odb.dbBox.create(definition, tech.findLayer(bottom), -145, -145, 145, 145)
    odb.dbBox.create(definition, tech.findLayer(cut), -95, -95, 95, 95)
    odb.dbBox.create(definition, tech.findLayer(top), -145, -145, 145, 145)
    return definition


def centre(iterm, layer_name):
    for layer, rect in iterm.getGeometries():
        if layer.getName() == layer_name:
            return rect.xCenter(), rect.yCenter()
    raise RuntimeError(f"no {layer_name} shape on {iterm.getName()}")


def build(name, pins, join_level, guarded, detour):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", f"{SRAM}.lef"))
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "case")
    block.setDieArea(odb.Rect(0, 0, 600 * UM, 400 * UM))

    sram = odb.dbInst.create(block, db.findMaster(SRAM), "u_sram")
    sram.setLocation(100 * UM, 100 * UM)
    sram.setPlacementStatus("FIRM")

    # The tie and the diode 20 um below the leftmost pin
    first = min(centre(sram.findITerm(pin), "Metal2")[0] for pin in pins)
    tie = odb.dbInst.create(block, db.findMaster("sg13g2_tielo"), "u_tie")
    tie.setLocation(first - 8 * UM, int(79.38 * UM))
    tie.setPlacementStatus("PLACED")
    diode = odb.dbInst.create(block, db.findMaster("sg13g2_antennanp"), "u_diode")
    diode.setLocation(first - 3 * UM, int(79.38 * UM))
    diode.setPlacementStatus("PLACED")

    net = odb.dbNet.create(block, "t")
    tie.findITerm("L_LO").connect(net)
    diode.findITerm("A").connect(net)
    sinks = []
    for pin in pins:
        iterm = sram.findITerm(pin)
        iterm.connect(net)
        sinks.append(iterm)

    via1 = via(tech, "case_via1", "Metal1", "Via1", "Metal2")
    via2 = via(tech, "case_via2", "Metal2", "Via2", "Metal3")
    via3 = via(tech, "case_via3", "Metal3", "Via3", "Metal4")
    metal = {level: tech.findRoutingLayer(level) for level in (1, 2, 3, 4)}
    cuts = {1: via1, 2: via2, 3: via3}

    # Each pin drops on Metal2 to the run, which lies join_level
    run_y = 95 * UM
    top_y = 90 * UM
    xs = []
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for iterm in sinks:
        x, y = centre(iterm, "Metal2")
        xs.append(x)
        encoder.newPath(metal[2], "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x, run_y)
        for level in range(2, join_level):
            encoder.addTechVia(cuts[level])
    encoder.newPath(metal[join_level], "ROUTED")
    encoder.addPoint(min(xs), run_y)
    encoder.addPoint(max(xs), run_y)

    # From the run's left end one level up, and down to the tie and the diode
    up = join_level + 1
    left = min(xs) - detour
    encoder.newPath(metal[join_level], "ROUTED")
    encoder.addPoint(min(xs), run_y)
    if detour:
        encoder.addPoint(left, run_y)
    encoder.addTechVia(cuts[join_level])
    encoder.addPoint(left, top_y)
    for cell, port in ((tie, "L_LO"), (diode, "A")):
        x, y = centre(cell.findITerm(port), "Metal1")
        encoder.newPath(metal[up], "ROUTED")
        encoder.addPoint(left, top_y)
        encoder.addPoint(x, top_y)
        encoder.addPoint(x, y)
        for level in range(up - 1, 0, -1):
            encoder.addTechVia(cuts[level])

    # A Metal2 strap from the run's right end down to the diode
    if guarded:
        x, y = centre(diode.findITerm("A"), "Metal1")
        encoder.newPath(metal[2], "ROUTED")
        encoder.addPoint(max(xs), run_y)
        encoder.addPoint(max(xs), y)
        encoder.addPoint(x, y)
        encoder.addTechVia(via1)
    encoder.end()
    odb.write_db(db, os.path.join(outdir, f"{name}.odb"))


ADDRESS = ["B_BIST_ADDR[2]", "B_BIST_ADDR[3]", "B_BIST_ADDR[7]"]
for case, pins, level, guarded, detour in (
        ("shared", ADDRESS, 2, False, 0),
        ("guarded", ADDRESS, 2, True, 0),
        ("alone", ADDRESS[:1], 2, False, 0),
        ("light", ["B_BM[4]", "B_BM[5]"], 2, False, 0),
        ("high", ADDRESS[:2], 3, False, 100 * UM),
        ("near", ADDRESS[:2], 3, False, 10 * UM)):
    build(case, pins, level, guarded, detour)
    print(f"macro_pin_joins_cases: {case}.odb")
