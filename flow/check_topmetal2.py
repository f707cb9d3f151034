#!/usr/bin/env python3
# ==============================================================================
# check_topmetal2.py
# No shape of the block on TopMetal2
# ==============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"check_topmetal2: {message}")
    print("TOPMETAL2 FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layers of the kit
# ------------------------------------------------------------------------------

def topmetal2_layers(layer_properties):
    # Every purpose of TopMetal2 in the kit's layer properties, as numbers
    layers = set()
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if name.startswith("TopMetal2.") and match:
            layers.add(int(match.group(1)))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, else the only top cell of the file")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    layer_properties = f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not os.path.isfile(layer_properties):
        fail(f"no layer properties at {layer_properties}")
    numbers = topmetal2_layers(layer_properties)
    if not numbers:
        fail(f"no TopMetal2 layer in {layer_properties}")

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)

    # ----------------------------------------------------------------------------
    # Top cell
    # ----------------------------------------------------------------------------

    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
        top = tops[0]

    # ----------------------------------------------------------------------------
    # Shapes
    # ----------------------------------------------------------------------------

    layer_list = ", ".join(str(number) for number in sorted(numbers))
    print(f"TopMetal2 is GDS layer {layer_list}, every datatype, in {layer_properties}")
    print(f"top cell {top.name} of {arguments.gds}")

    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = f"{layout.cell(shapes.cell_index()).name}, {box.to_dtype(layout.dbu)}"
            count += 1
            shapes.next()
        if count:
            print(f"{info.layer}/{info.datatype}: {count} shapes, first in {first}")
        total += count

    if total:
        print(f"TOPMETAL2 FAIL: {total} shapes")
        return 1
    print("TOPMETAL2 PASS: no shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
