#!/usr/bin/env python3
# ==============================================================================
# check_lef.py
# Block abstract against the pin order file
# ==============================================================================

import argparse
import re
import sys

# Half the kit's manufacturing grid, in um
TOLERANCE = 0.0025

# Layers that the block draws on, and the one that belongs to the chip
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


class Unreadable(Exception):
    pass


def bit_order(name):
    # reg_addr[2] ahead of reg_addr[10]
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------------------

def read_pin_order(path):
    # {port: (edge, layer, position)} with every bus bit on its own
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) not in (4, 5):
                raise Unreadable(f"{path} line {number}: unparsed line '{line.strip()}'")
            name, edge, layer, position = fields[:4]
            if edge not in ("north", "south", "east", "west"):
                raise Unreadable(f"{path} line {number}: no edge '{edge}'")
            try:
                position = float(position)
                pitch = float(fields[4]) if len(fields) == 5 else None
            except ValueError:
                raise Unreadable(f"{path} line {number}: unparsed number in '{line.strip()}'")
            bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", name)
            if bus:
                if pitch is None:
                    raise Unreadable(f"{path} line {number}: bus {name} without a pitch")
                base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                bits = [f"{base}[{bit}]" for bit in range(first, last + step, step)]
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                bits = [name]
            else:
                raise Unreadable(f"{path} line {number}: unparsed port '{name}'")
            for index, bit in enumerate(bits):
                if bit in expected:
                    raise Unreadable(f"{path} line {number}: {bit} given twice")
                expected[bit] = (edge, layer, position + index * (pitch or 0.0))
    if not expected:
        raise Unreadable(f"{path}: no port")
    return expected


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_KEYS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"}
PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_lef(path):
    with open(path) as handle:
        statements = []
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                statements.append((number, text))

    macro = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    state = "top"
    for number, text in statements:
        words = text.rstrip(";").split()
        key = words[0]
        where = f"{path} line {number}"
        if state == "top":
            if key in HEADER or key == "END" and words[1:] == ["LIBRARY"]:
                continue
            if key in ("UNITS", "PROPERTYDEFINITIONS"):
                state = key
            elif key == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{where}: a second macro {words[1]}")
                macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{text}'")
        elif state in ("UNITS", "PROPERTYDEFINITIONS"):
            if key == "END" and words[1:] == [state]:
                state = "top"
        elif state == "macro":
            if key in MACRO_KEYS:
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif key == "OBS":
                shapes = None
                state = "obs"
            elif key == "END" and words[1:] == [macro["name"]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line '{text}'")
        elif state == "pin":
            if key in PIN_KEYS or key.startswith("ANTENNA"):
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END" and len(words) == 2:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{text}'")
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if word not in ("MASK",)]
                if layer is None or len(numbers) != 4:
                    raise Unreadable(f"{where}: unparsed rectangle '{text}'")
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif key == "CLASS" and state == "port":
                continue
            elif key == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{text}'")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no macro with a size")
    if state != "top":
        raise Unreadable(f"{path}: ends inside a {state} section")
    return macro, pins, obstructions


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def place(box, width, height):
    # The edge that a pin shape touches, and its centre along that edge
    x_low, y_low, x_high, y_high = box
    touched = []
    if abs(x_low) <= TOLERANCE:
        touched.append(("west", (y_low + y_high) / 2))
    if abs(x_high - width) <= TOLERANCE:
        touched.append(("east", (y_low + y_high) / 2))
    if abs(y_low) <= TOLERANCE:
        touched.append(("south", (x_low + x_high) / 2))
    if abs(y_high - height) <= TOLERANCE:
        touched.append(("north", (x_low + x_high) / 2))
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    arguments = parser.parse_args()

    try:
        expected = read_pin_order(arguments.pin_order)
        macro, pins, obstructions = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"check_lef: {error}")
        print(f"LEF FAIL: {arguments.lef} cannot be read")
        return 1

    width, height = macro["size"]
    origin = macro["origin"]
    print(f"check_lef: macro {macro['name']}, {width} x {height} um, {len(pins)} pins, "
          f"{len(expected)} ports in {arguments.pin_order}")
    faults = []

    # Signal pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signals), key=bit_order):
        faults.append(f"{name}: in the pin order, not in the abstract")
    for name in sorted(set(signals) - set(expected), key=bit_order):
        faults.append(f"{name}: in the abstract, not in the pin order")

    for name in sorted(set(expected) & set(signals), key=bit_order):
        edge, layer, position = expected[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name}: {len(shapes)} shapes, one expected")
            continue
        found_layer, box = shapes[0]
        box = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
        touched = dict(place(box, width, height))
        found = ", ".join(f"{side} at {centre:.3f}" for side, centre in touched.items()) or "on no edge"
        if found_layer != layer:
            faults.append(f"{name}: on {found_layer}, {layer} expected")
        if edge not in touched:
            faults.append(f"{name}: {found}, {edge} edge expected at {position:.3f}")
        elif abs(touched[edge] - position) > TOLERANCE:
            faults.append(f"{name}: {found}, {position:.3f} expected")

    # Supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name}: supply shapes on {', '.join(layers) or 'no layer'}, "
                          f"{SUPPLY_LAYER} alone expected")
        else:
            print(f"check_lef: {name} ({pin['use'].lower()}): {len(pin['shapes'])} {SUPPLY_LAYER} stripes")

    # Obstructions
    for layer in BLOCK_LAYERS:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")
    chip_pins = sorted(name for name, pin in pins.items()
                       if any(layer == CHIP_LAYER for layer, _ in pin["shapes"]))
    if chip_pins:
        faults.append(f"{CHIP_LAYER} pin shapes on {', '.join(chip_pins)}")
    if CHIP_LAYER in obstructions:
        faults.append(f"{len(obstructions[CHIP_LAYER])} obstructions on {CHIP_LAYER}")
    print(f"check_lef: obstructions on {', '.join(sorted(obstructions))}")

    for fault in faults:
        print(f"check_lef: {fault}")
    if faults:
        print(f"LEF FAIL: {len(faults)} faults in {arguments.lef}")
        return 1
    print(f"LEF PASS: {len(expected)} pins as in the pin order, supplies on {SUPPLY_LAYER}, "
          f"nothing on {CHIP_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
