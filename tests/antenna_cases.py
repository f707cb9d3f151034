#!/usr/bin/env python3
# ==============================================================================
# antenna_cases.py
# Small layouts for the antenna check test (generator)
# ==============================================================================

import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers and shapes
# ------------------------------------------------------------------------------

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
VIA1    = (19, 0)
METAL2  = (10, 0)
VIA2    = (29, 0)
METAL3  = (30, 0)

# Boxes in um as (x1, y1, x2, y2). The gate of 0.2 um2 is joined to a
# Metal2 plate of 400 um2, a ratio of 2000 against the limit of 200.
GATE = (
    (ACTIV,   (0.0, 0.0, 2.0, 1.0)),
    (GATPOLY, (0.9, -0.3, 1.1, 1.6)),
    (GATPOLY, (0.7, 1.6, 1.3, 2.2)),
    (CONT,    (0.92, 1.82, 1.08, 1.98)),
    (METAL1,  (0.7, 1.6, 4.0, 2.2)),
    (VIA1,    (3.505, 1.805, 3.695, 1.995)),
    (METAL2,  (3.0, 1.0, 23.0, 21.0)),
)

# Activ outside GatPoly and outside pSD is the n+ diffusion that the deck
# takes as a diode.
DIODE = (
    (ACTIV,   (-3.0, 1.5, -2.0, 2.5)),
    (CONT,    (-2.58, 1.92, -2.42, 2.08)),
)

DIODE_METAL1 = (
    (METAL1,  (-2.7, 1.6, 1.3, 2.2)),
)

DIODE_METAL3 = (
    (METAL1,  (-2.7, 1.7, -2.3, 2.3)),
    (VIA1,    (-2.595, 1.905, -2.405, 2.095)),
    (METAL2,  (-2.7, 1.7, -2.3, 2.3)),
    (VIA2,    (-2.595, 1.905, -2.405, 2.095)),
    (METAL3,  (-2.7, 1.7, 10.0, 2.3)),
    (VIA2,    (9.405, 1.905, 9.595, 2.095)),
)

# Each case is placed once at (100, 50) in the top cell.
CASES = {
    "gate_plate":   GATE,
    "diode_metal1": GATE + DIODE + DIODE_METAL1,
    "diode_metal3": GATE + DIODE + DIODE_METAL3,
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

out = sys.argv[1]
for name, shapes in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sora_evr")
    case = layout.create_cell("antenna_case")
    for (layer, datatype), box in shapes:
        case.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(case.cell_index(), db.DTrans(100.0, 50.0)))
    layout.write(f"{out}/{name}.gds")
