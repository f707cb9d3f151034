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



def cap_scales():
    """Capacitance factor of each corner's parasitics against the nominal
    extraction, as sign-off times them (slow: maximum RC, fast: minimum RC),
    read from flow/extract.tcl, which the repair stage and the hand-off views
    use too"""
    text = (REPO / "flow" / "extract.tcl").read_text()
    match = re.search(r"^set ::corner_cap_scale \{([^}]*)\}", text, re.M)
    words = match.group(1).split() if match else []
    scales = dict(zip(words[0::2], (float(word) for word in words[1::2])))
    if sorted(scales) != sorted(CORNERS):
        raise SystemExit("trunk_report.py: no capacitance factor for every corner in flow/extract.tcl")
    return scales


CAP_SCALE = cap_scales()
CAP_RATIO_TOLERANCE = 0.005

LINE = re.compile(r"^TRUNK (slow|typ|fast) (func|shift) (\S+)(?: (.*))?$")


class Unreadable(Exception):
    pass


def openroad(env, log):
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
             str(REPO / "flow" / "trunk_report.tcl")],
            env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text()


def run_sessions(odb, out, constraints, sessions, given):
    """One extraction session, then one session for each corner and mode.

    given maps a corner to a SPEF that its sessions read in place of the
    extraction's own file for that corner (a bad case of the report's test).
    """
    out.mkdir(parents=True, exist_ok=True)
    stem = out / "trunk"
    spefs = {corner: stem.with_name(f"trunk_{corner}.spef") for corner in CORNERS}
    lines = []
    needed = {corner for corner, _ in sessions}
    if not needed <= set(given):
        for spef in spefs.values():
            if spef.exists():
                spef.unlink()
        env = dict(os.environ, TRUNK_ODB=str(odb), TRUNK_EXTRACT=str(stem))
        status, text = openroad(env, out / "trunk_extract.log")
        if status != 0 or not any(line in ("EXTRACTED routed", "EXTRACTED placed")
                                  for line in text.splitlines()):
            lines.append(f"FAILED extraction openroad exit {status}, see {out / 'trunk_extract.log'}")
            return lines
    spefs.update(given)
    for corner, mode in sessions:
        env = dict(os.environ,
                   TRUNK_ODB=str(odb),
                   TRUNK_CORNER=corner,
                   TRUNK_MODE=mode,
                   TRUNK_SDC=str(constraints / f"{mode}.sdc"),
                   TRUNK_SPEF=str(spefs[corner]))
        log = out / f"trunk_{corner}_{mode}.log"
        status, text = openroad(env, log)
        lines += [line for line in text.splitlines() if line.startswith("TRUNK ")]
        if status != 0:
            lines.append(f"FAILED {corner} {mode} openroad exit {status}, see {log}")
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

    parasitics = single("parasitics")
    if len(parasitics) != 2 or parasitics[0] not in ("extracted", "placement"):
        raise Unreadable(f"parasitics line malformed: {parasitics}")
    scale = number(parasitics[1], "capacitance scale")

    rows = [
        ("capacitance scale of parasitics", scale, "==", CAP_SCALE[corner], ""),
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

    notes = [f"parasitics: {parasitics[0]}"]
    wire = [fields for key, fields in entries if key == "trunk_wire"]
    if wire:
        total, metal5 = (number(value, "trunk wire length") for value in wire[0][:2])
        notes.append(f"trunk wire {total:.0f} um, {100 * metal5 / max(total, 1.0):.0f}% of it on Metal5")
    notes.append(f"flops behind a register-level gate {register_gated:.0f} of {flops:.0f} "
                 f"({100 * register_gated / flops:.1f}%)")
    notes += [f"derated late insertion delay {derated:.3f} ns at {insertion[2] if len(insertion) > 2 else '?'}",
             "gate arrivals " + ", ".join(f"{region} {arrivals[region]:.3f}" for region in REGIONS)]
    return rows, notes


def trunk_cap(entries):
    found = [fields for key, fields in entries if key == "trunk_cap"]
    if len(found) != 1 or len(found[0]) != 2:
        raise Unreadable(f"trunk_cap given {len(found)} times or malformed")
    return number(found[0][1], "trunk wire capacitance")


def cap_ratios(figures, sessions):
    """The trunk's wire capacitance as each slow and fast session read it,
    against the typical session's of the same mode"""
    rows, problems = [], []
    for corner, mode in sessions:
        if corner == "typ":
            continue
        heading = f"{corner} corner, {mode} mode"
        try:
            if ("typ", mode) not in figures:
                raise Unreadable("no typical-corner figures to compare the trunk's wire capacitance with")
            typical = trunk_cap(figures[("typ", mode)])
            if typical <= 0:
                raise Unreadable("typical trunk wire capacitance is not above zero")
            ratio = trunk_cap(figures[(corner, mode)]) / typical
        except (Unreadable, KeyError) as error:
            problems.append(f"{heading}: {error}")
            continue
        met = abs(ratio - CAP_SCALE[corner]) <= CAP_RATIO_TOLERANCE
        if not met:
            problems.append(f"{heading}: trunk wire capacitance {ratio:.3f} times the typical corner's "
                            f"against {CAP_SCALE[corner]}")
        rows.append(f"  {corner} {mode}: trunk wire capacitance {ratio:.4f} times the typical corner's, "
                    f"{CAP_SCALE[corner]} expected, {'met' if met else 'MISSED'}")
    return rows, problems


def parse_sessions(text):
    sessions = []
    for item in text.split(","):
        corner, _, mode = item.partition(":")
        if corner not in CORNERS or mode not in MODES:
            raise SystemExit(f"trunk_report.py: session '{item}' is not CORNER:MODE")
        sessions.append((corner, mode))
    return sessions


def parse_given(items):
    given = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path or not Path(path).is_file():
            raise SystemExit(f"trunk_report.py: --spef '{item}' is not CORNER=EXISTING_FILE")
        given[corner] = Path(path).resolve()
    return given


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", type=Path, help="database after the clock tree")
    parser.add_argument("--out", type=Path, default=Path("build/trunk_report"))
    parser.add_argument("--constraints", type=Path, default=REPO / "constraints",
                        help="folder of func.sdc and shift.sdc")
    parser.add_argument("--figures", type=Path, help="judge figure lines already collected")
    parser.add_argument("--sessions", help="CORNER:MODE,... to run and judge; default every one. "
                        "A report of fewer sessions never passes")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="hand the sessions of a corner this SPEF in place of the extraction's own")
    args = parser.parse_args()

    every = [(corner, mode) for corner in CORNERS for mode in MODES]
    sessions = parse_sessions(args.sessions) if args.sessions else every
    given = parse_given(args.spef)
    if args.figures:
        lines = args.figures.read_text().splitlines()
    elif args.odb and args.odb.exists():
        lines = run_sessions(args.odb.resolve(), args.out, args.constraints.resolve(), sessions, given)
    else:
        print(f"FAIL: database {args.odb} not found")
        return 1

    figures, problems = collect(lines)
    report = []
    for corner, mode in sessions:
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
            if relation == "==":
                met = abs(value - target) < 1e-9
            else:
                met = value <= target if relation == "<=" else value >= target
            if not met:
                problems.append(f"{heading}: {name} {value:.3f} against {relation} {target}")
            report.append(f"  {name:<32} {value:8.3f} {unit:<2}  target {relation} {target:<6} "
                          f"{'met' if met else 'MISSED'}")
        report += [f"  {note}" for note in notes]

    rows, ratio_problems = cap_ratios(figures, sessions)
    if rows:
        report.append("trunk wire capacitance by corner")
        report += rows
    problems += ratio_problems

    for problem in problems:
        report.append(f"FAIL: {problem}")
    partial = sorted(sessions) != sorted(every)
    if problems:
        verdict = "FAIL"
    elif partial:
        verdict = "PARTIAL (not every corner and mode was judged; not a pass)"
    else:
        verdict = "PASS"
    report.append("trunk report: " + verdict)
    print("\n".join(report))
    if not args.figures:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "trunk_report.txt").write_text("\n".join(report) + "\n")
    return 1 if problems else (2 if partial else 0)


if __name__ == "__main__":
    sys.exit(main())
