#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py
# Fits per-layer wire capacitance to a routed layout's extraction
# ==============================================================================
#
# Usage: rc_fit.py ROUTED.def TYPICAL.spef RUN > flow/parasitics.tcl
#
# Reads the routed wires of every signal net from the DEF, takes the length on
# each routing layer, and fits by least squares the capacitance per micron of
# each layer (and per via) to the net's total capacitance in the SPEF of the
# typical corner (written with PIN_CAP NONE). The sign-off extraction scales
# capacitance by 1.12 at the slow corner and by 0.88 at the fast corner, with
# resistance unchanged, so the written file gives each of the flow's corners
# its own scaled values. Wire resistance stays at the platform's values; via
# resistance takes the sign-off extraction's per-cut values.
#
# The output is a Tcl file for the flow's LAYER_PARASITICS_FILE.

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
# Platform wire resistance in kohm per micron (setRC.tcl of the platform)
RESISTANCE = {"Metal1": 8.54576e-03, "Metal2": 2.53519e-03, "Metal3": 1.54329e-03,
              "Metal4": 6.31424e-04, "Metal5": 6.84051e-04}
# Sign-off extraction's via resistance in ohm per cut
VIA_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0,
            "TopVia1": 4.0, "TopVia2": 2.2}
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHAPE", "STRIPE", "VIRTUAL", "MASK",
            "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "TIMING",
            "NONDEFAULTRULE", "WEIGHT", "RECT", "+", "-", "(", ")", "*"}


def def_lengths(path):
    """Per net: routed length in um on each layer, and the via count."""
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
    if not text:
        raise SystemExit(f"rc_fit: no NETS section in {path}")
    nets = {}
    for block in "".join(text).split(";"):
        tokens = block.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        layer = None
        previous = None
        i = 2
        while i < len(tokens):
            word = tokens[i]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[i + 1]
                previous = None
                i += 2
                continue
            if word == "(" and layer is not None:
                x_text, y_text = tokens[i + 1], tokens[i + 2]
                end = i + 3 if tokens[i + 3] == ")" else i + 4
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None and layer in lengths:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
                previous = (x, y)
                i = end + 1
                continue
            if word == "RECT":
                i += 6
                continue
            if layer is not None and word not in KEYWORDS and re.match(r"^[A-Za-z]", word) \
                    and not word.startswith("Metal") and not word.startswith("TopMetal"):
                vias += 1
            i += 1
        nets[tokens[1].replace("\\", "")] = (lengths, vias)
    return nets


def spef_caps(path):
    """Per net: total capacitance in fF, in the file's own units."""
    names = {}
    caps = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                caps[names.get(key, key).replace("\\", "")] = float(total)
    if unit is None or not caps:
        raise SystemExit(f"rc_fit: no *C_UNIT or no *D_NET in {path}")
    return {name: total * unit for name, total in caps.items()}, unit


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: rc_fit.py ROUTED.def TYPICAL.spef RUN")
    def_path, spef_path, run = sys.argv[1:]
    nets = def_lengths(def_path)
    caps, unit = spef_caps(spef_path)
    if abs(unit - 1000.0) > 1e-6:
        raise SystemExit(f"rc_fit: {spef_path} is scaled ({unit / 1000.0} pF): give the typical corner")
    rows, totals = [], []
    for name, (lengths, vias) in nets.items():
        if name in caps and sum(lengths.values()) > 5.0:
            rows.append([lengths[layer] for layer in LAYERS] + [vias])
            totals.append(caps[name])
    if len(rows) < 1000:
        raise SystemExit(f"rc_fit: only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = np.array(rows)
    totals = np.array(totals)
    fit, *_ = np.linalg.lstsq(matrix, totals, rcond=None)
    if any(value <= 0 for value in fit[:len(LAYERS)]):
        raise SystemExit(f"rc_fit: a layer fitted to a capacitance of zero or less: {fit}")
    error = np.abs(matrix @ fit - totals) / totals
    layer_fit = dict(zip(LAYERS, fit[:len(LAYERS)]))
    lengths_mm = matrix.sum(axis=0) / 1000.0
    # Length-weighted mean over the layers, for the record only
    signal = float(sum(layer_fit[l] * lengths_mm[i] for i, l in enumerate(LAYERS)) / lengths_mm[:len(LAYERS)].sum())

    out = sys.stdout
    out.write("# Generated by flow/rc_fit.py from the routed layout and the typical-corner\n")
    out.write(f"# extraction of run {run}; do not edit by hand, run the generator again.\n")
    out.write(f"# {len(totals)} signal nets fitted; median error {np.median(error) * 100:.1f}%,"
              f" 90th percentile {np.percentile(error, 90) * 100:.1f}%.\n")
    out.write("# Fitted capacitance, fF per um at the typical corner: "
              + ", ".join(f"{l} {layer_fit[l]:.4f}" for l in LAYERS)
              + f"; {fit[-1]:.4f} fF per via.\n")
    out.write("# Routed length in that run, mm: "
              + ", ".join(f"{l} {lengths_mm[i]:.0f}" for i, l in enumerate(LAYERS)) + ".\n")
    out.write(f"# Length-weighted mean {signal:.4f} fF per um. Metal1 carries pin access only and keeps\n")
    out.write("# the platform's values. Placement estimates (set_wire_rc) keep the platform's\n")
    out.write("# values, scaled by corner: a Steiner estimate does not see the routes around the\n")
    out.write("# SRAMs, and the higher value leaves room for them.\n\n")
    for corner, scale in CORNER_SCALE.items():
        out.write(f"# {corner} corner: capacitance x {scale}\n")
        out.write(f"set_layer_rc -corner {corner} -layer Metal1 -resistance {RESISTANCE['Metal1']:.5E} -capacitance 1e-10\n")
        for layer in LAYERS:
            out.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {RESISTANCE[layer]:.5E}"
                      f" -capacitance {layer_fit[layer] * scale * 1e-3:.5E}\n")
        for via, ohms in VIA_OHMS.items():
            out.write(f"set_layer_rc -corner {corner} -via {via} -resistance {ohms * 1e-3:.3E}\n")
        out.write(f"set_wire_rc -corner {corner} -signal -resistance 2.07259E-03 -capacitance {1.73072e-4 * scale:.5E}\n")
        out.write(f"set_wire_rc -corner {corner} -clock -resistance 2.48603E-03 -capacitance {1.44812e-4 * scale:.5E}\n\n")


if __name__ == "__main__":
    main()
