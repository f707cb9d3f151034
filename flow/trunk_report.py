#!/usr/bin/env python3
# =============================================================================
# trunk_report.py
# ev_clk trunk figures against the specification's targets
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
REGIONS = ["lookup"] + [f"channel{index}" for index in range(8)]

# ---------------------------------------------------------------- targets
GATE_SPREAD_NS = 0.200
INSERTION_NS   = 3.0
SKEW_NS        = 0.6
GATED_SHARE    = 0.75
SCAN_OFFSET_NS = 1.2

LINE = re.compile(r"^TRUNK (slow|typ|fast) (func|shift) (\S+)(?: (.*))?$")


class Unreadable(Exception):
    pass


def run_sessions(odb, out, constraints):
    out.mkdir(parents=True, exist_ok=True)
    spef = out / "trunk.spef"
    if spef.exists():
        spef.unlink()
    lines = []
    for corner in CORNERS:
        for mode in MODES:
            env = dict(os.environ,
                       TRUNK_ODB=str(odb),
                       TRUNK_CORNER=corner,
                       TRUNK_MODE=mode,
                       TRUNK_SDC=str(constraints / f"{mode}.sdc"),
                       TRUNK_SPEF=str(spef))
            log = out / f"trunk_{corner}_{mode}.log"
            with open(log, "w") as handle:
                result = subprocess.run(
                    ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                     str(REPO / "flow" / "trunk_report.tcl")],
                    env=env, stdout=handle, stderr=subprocess.STDOUT)
            text = log.read_text()
            lines += [line for line in text.splitlines() if line.startswith("TRUNK ")]
            if result.returncode != 0:
                lines.append(f"FAILED {corner} {mode} openroad exit {result.returncode}, see {log}")
    (out / "trunk_figures.txt").write_text("\n".join(lines) + "\n")
    return lines


def collect(lines):
    figures = {}
    problems = []
    for line in lines:
        if line.startswith("FAILED"):
            problems.append(line)
            continue
        if not line.startswith("TRUNK"):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        corner, mode, name, rest = match.groups()
        fields = (rest or "").split()
        figures.setdefault((corner, mode), []).append((name, fields))
    return figures, problems


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{what} is not a number: {text!r}")


def judge(corner, mode, entries):
    def single(name):
        found = [fields for key, fields in entries if key == name]
        if len(found) != 1:
            raise Unreadable(f"{name} given {len(found)} times")
        return found[0]

    def keyed(name):
        table = {}
        for key, fields in entries:
            if key == name:
                if not fields or fields[0] in table:
                    raise Unreadable(f"{name} line malformed or repeated: {fields}")
                table[fields[0]] = fields[1:]
        return table

    if ["done"] != [key for key, _ in entries if key == "done"]:
        raise Unreadable("session did not finish")

    gates = keyed("gate")
    missing = [region for region in REGIONS if region not in gates]
    if missing or len(gates) != len(REGIONS):
        raise Unreadable(f"gate arrivals missing for {missing or 'unknown regions'}")
    arrivals = {region: number(gates[region][0], f"gate {region}") for region in REGIONS}
    spread = max(arrivals.values()) - min(arrivals.values())

    insertion = single("insertion")
    latest = number(insertion[0], "insertion delay")
    derated = number(insertion[1], "derated insertion delay")
    if derated <= latest:
        raise Unreadable("derated insertion delay is not above the plain one; no derate read")
    earliest = number(single("earliest")[0], "earliest arrival")
    if earliest > latest:
        raise Unreadable("earliest arrival lies after the latest")

    gated, flops = (number(value, "flop count") for value in single("gated_flops")[:2])
    if flops <= 0:
        raise Unreadable("no ev_clk flops found")
    register_gated, register_flops = (number(value, "flop count") for value in single("register_gated_flops")[:2])
    if register_flops != flops or register_gated > gated:
        raise Unreadable("flops behind register-level gates do not lie within those behind regional gates")

    rows = [
        ("gate arrival spread", spread, "<=", GATE_SPREAD_NS, "ns"),
        ("insertion delay, worst", latest, "<=", INSERTION_NS, "ns"),
        ("skew", latest - earliest, "<=", SKEW_NS, "ns"),
        ("flops behind a gate", gated / flops, ">=", GATED_SHARE, ""),
    ]
    if mode == "shift":
        trees = keyed("tree")
        for clock in ("ev_clk", "rx_clk", "reg_clk"):
            if clock not in trees or len(trees[clock]) != 2:
                raise Unreadable(f"shift-mode tree of {clock} missing")
        ev_mean = number(trees["ev_clk"][1], "ev_clk mean")
        for clock in ("rx_clk", "reg_clk"):
            offset = abs(number(trees[clock][1], f"{clock} mean") - ev_mean)
            rows.append((f"{clock} tree from ev_clk mean", offset, "<=", SCAN_OFFSET_NS, "ns"))

    notes = []
    wire = [fields for key, fields in entries if key == "trunk_wire"]
    if wire:
        total, metal5 = (number(value, "trunk wire length") for value in wire[0][:2])
        notes.append(f"trunk wire {total:.0f} um, {100 * metal5 / max(total, 1.0):.0f}% of it on Metal5")
    notes.append(f"flops behind a register-level gate {register_gated:.0f} of {flops:.0f} "
                 f"({100 * register_gated / flops:.1f}%)")
    notes += [f"derated late insertion delay {derated:.3f} ns at {insertion[2] if len(insertion) > 2 else '?'}",
             "gate arrivals " + ", ".join(f"{region} {arrivals[region]:.3f}" for region in REGIONS)]
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", type=Path, help="database after the clock tree")
    parser.add_argument("--out", type=Path, default=Path("build/trunk_report"))
    parser.add_argument("--constraints", type=Path, default=REPO / "constraints",
                        help="folder of func.sdc and shift.sdc")
    parser.add_argument("--figures", type=Path, help="judge figure lines already collected")
    args = parser.parse_args()

    if args.figures:
        lines = args.figures.read_text().splitlines()
    elif args.odb and args.odb.exists():
        lines = run_sessions(args.odb.resolve(), args.out, args.constraints.resolve())
    else:
        print(f"FAIL: database {args.odb} not found")
        return 1

    figures, problems = collect(lines)
    report = []
    for corner in CORNERS:
        for mode in MODES:
            heading = f"{corner} corner, {mode} mode"
            if (corner, mode) not in figures:
                problems.append(f"{heading}: no figures")
                continue
            try:
                rows, notes = judge(corner, mode, figures[(corner, mode)])
            except Unreadable as error:
                problems.append(f"{heading}: {error}")
                continue
            report.append(heading)
            for name, value, relation, target, unit in rows:
                met = value <= target if relation == "<=" else value >= target
                if not met:
                    problems.append(f"{heading}: {name} {value:.3f} against {relation} {target}")
                report.append(f"  {name:<32} {value:8.3f} {unit:<2}  target {relation} {target:<6} "
                              f"{'met' if met else 'MISSED'}")
            report += [f"  {note}" for note in notes]

    for problem in problems:
        report.append(f"FAIL: {problem}")
    report.append("trunk report: " + ("FAIL" if problems else "PASS"))
    print("\n".join(report))
    if not args.figures:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "trunk_report.txt").write_text("\n".join(report) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
