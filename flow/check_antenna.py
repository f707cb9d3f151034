#!/usr/bin/env python3
# ==============================================================================
# check_antenna.py
# Kit antenna rules with diodes counted from their layer
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

# The rdb module returns shapes only once db is loaded.
import klayout.db
import klayout.rdb as rdb


def fail(message):
    print(f"check_antenna: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Strict deck
# ------------------------------------------------------------------------------

# The kit deck sets has_diode from the whole net, so a diode that only a higher
# metal joins also excuses the layers below it. The copy drops the flag and
# counts a layer's ratio only until a diode joins at or below that layer, which
# holds every gate to the no-diode limits (Ant.b, Ant.d). Each edit must match
# exactly once, or the kit deck has changed and the copy is not trusted.
def strict_deck(kit_text, rule_decks):
    edits = (
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{rule_decks}'"),
    )
    text = kit_text
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit deck has '{pattern}' {count} times, not once: its shape has changed")

    kit_lines = kit_text.splitlines()
    lines = text.splitlines()
    changed = sum(1 for old, new in zip(kit_lines, lines) if old != new)
    if len(lines) != len(kit_lines) or changed != len(edits):
        fail(f"the strict deck differs from the kit deck in {changed} lines, not {len(edits)}")
    return text


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS   = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])


def item_location(database, item, top):
    # A net inside one cell is reported once, in that cell, however often the
    # cell is placed, so the first placement's location is given and marked.
    box = None
    for value in item.each_value():
        for test, shape in ((value.is_polygon, value.polygon), (value.is_box, value.box),
                            (value.is_edge, value.edge), (value.is_edge_pair, value.edge_pair),
                            (value.is_path, value.path)):
            if test():
                box = shape().bbox() if box is None else box + shape().bbox()
    if box is None:
        return "no shape"

    cell = database.cell_by_id(item.cell_id())
    note = ""
    while cell.name() != top:
        references = list(cell.each_reference())
        if not references:
            return f"{box} um in cell {cell.name()}, not placed"
        note = note or f" (cell {cell.name()}, one placement)"
        box = box.transformed(references[0].trans)
        cell = database.cell_by_id(references[0].parent_cell_id)
    return f"{box} um{note}"


def item_values(database, item):
    ratios = []
    for value in item.each_value():
        if value.is_float():
            if value.float() != 0:
                ratios.append(f"{database.tag_name(value.tag_id)}={value.float():g}")
        elif not (value.is_polygon() or value.is_box() or value.is_edge()
                  or value.is_edge_pair() or value.is_path() or value.is_string()
                  or value.is_text()):
            ratios.append(f"unknown value '{value}'")
    return " ".join(sorted(ratios))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--deck", choices=("strict", "kit"), default="strict")
    parser.add_argument("--kit-deck", help="deck in place of the kit's antenna.drc, rule values still the kit's")
    parser.add_argument("--limit", type=int, default=50, help="items listed")
    parser.add_argument("--timeout", type=float, default=14400, help="seconds")
    arguments = parser.parse_args()

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    rule_decks = f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    kit_deck = os.path.abspath(arguments.kit_deck or f"{rule_decks}/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    if arguments.deck == "kit":
        deck = kit_deck
    else:
        with open(kit_deck) as stream:
            kit_text = stream.read()
        deck = f"{out}/antenna_strict.drc"
        with open(deck, "w") as stream:
            stream.write(strict_deck(kit_text, rule_decks))
        print(f"check_antenna: strict deck {deck}, made from {kit_deck}")

    # --------------------------------------------------------------------------
    # Run
    # --------------------------------------------------------------------------

    report = f"{out}/antenna_{arguments.deck}.lyrdb"
    log = f"{out}/antenna_{arguments.deck}.log"
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    print(f"check_antenna: {arguments.deck} deck on {arguments.gds}, top {arguments.top}, "
          f"{arguments.threads} threads, log {log}")

    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except FileNotFoundError:
            fail("klayout is not installed")
        except subprocess.TimeoutExpired:
            fail(f"klayout stopped after the time limit of {arguments.timeout:g} s")
    seconds = time.time() - start
    if result.returncode != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-10:]), end="")
        fail(f"klayout ended with status {result.returncode} after {seconds:.0f} s")
    print(f"check_antenna: klayout ran {seconds:.0f} s")

    # --------------------------------------------------------------------------
    # Items
    # --------------------------------------------------------------------------

    if not os.path.isfile(report):
        fail(f"no report at {report}")
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(report)
    except Exception as error:
        fail(f"cannot read {report}: {error}")
    if database.top_cell_name != arguments.top:
        fail(f"the report is on cell '{database.top_cell_name}', not {arguments.top}")

    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
    missing = [name for name in CATEGORIES if name not in counts]
    if missing:
        fail(f"the deck did not run to its end, no {', '.join(missing)} in {report}")

    print(f"{'category':<16} items")
    for name, count in counts.items():
        print(f"{name:<16} {count}")

    total = database.num_items()
    listed = 0
    for item in database.each_item():
        if listed == arguments.limit:
            print(f"check_antenna: {total - listed} more items in {report}")
            break
        name = database.category_by_id(item.category_id()).name()
        print(f"{name:<16} {item_location(database, item, arguments.top)} "
              f"{item_values(database, item)}".rstrip())
        listed += 1

    if total:
        print(f"ANTENNA FAIL: {total} items")
        return 1
    print(f"ANTENNA PASS: no item in {len(counts)} categories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
