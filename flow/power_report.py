#!/usr/bin/env python3
# =============================================================================
# power_report.py
# Workload power by unit and clock level
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNIT = re.compile(r"^(gen_channel\[\d+\]\.u_channel|u_\w+)[./]")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CELL_LINE = re.compile(r"^CELL (\S+) (\S+) (\S+) (\S+) (\S+)$")
SINK_LINE = re.compile(r"^SINK (\S+) (flop|macro) (\S+) ([01]) (\S+) (\S+)$")
TOTAL_TOLERANCE = 0.005

# ---------------------------------------------------------------- level order
LEVELS = {
    "ev_clk": [
        ("trunk",         "trunk buffers, padding and clock mux"),
        ("regional_gate", "regional gates"),
        ("gate_driver",   "regional gate drivers"),
        ("test_buffer",   "regional gate test-enable buffers"),
        ("leaf",          "leaf buffers"),
        ("register_gate", "register-level gates"),
    ],
    "rx_clk":   [("mux", "clock mux"), ("tree", "tree buffers")],
    "reg_clk":  [("mux", "clock mux"), ("tree", "tree buffers")],
    "scan_clk": [("delay_line", "delay line")],
}


class Unusable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def classify(odb, out, edit):
    classes = out / "clock_cells.txt"
    if classes.exists():
        classes.unlink()
    env = dict(os.environ, POWER_ODB=str(odb), POWER_CLASSES=str(classes),
               POWER_EDIT=str(edit.resolve()) if edit else "", TMPDIR="/tmp")
    log = out / "clock_cells.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 str(REPO / "flow" / "power_report.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("power report:") or "Error" in line:
            print(line)
    if result.returncode != 0:
        raise Unusable(f"openroad returned {result.returncode}, see {log}")
    return classes


def read_classes(path):
    cells = {}
    sinks = []
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := CELL_LINE.match(line):
                clock, level, region, name, master = match.groups()
                cells[plain(name)] = (clock, level, region, master)
            elif match := SINK_LINE.match(line):
                clock, kind, region, behind, name, pin = match.groups()
                sinks.append((clock, kind, region, behind == "1", plain(name), pin))
            elif re.match(r"^DONE \d+$", line):
                if int(line.split()[1]) != len(cells):
                    raise Unusable(f"{path}: DONE counts {line.split()[1]} cells, {len(cells)} listed")
                done = True
            else:
                raise Unusable(f"{path}:{number}: unparsed line: {line!r}")
    if not done:
        raise Unusable(f"{path}: the classification did not finish")
    return cells, sinks


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Unusable(f"{path}: header {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Unusable(f"{path}:{number}: {len(fields)} fields: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unusable(f"{path}:{number}: not a number: {line.strip()!r}")
            if fields[0] in instances:
                raise Unusable(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise Unusable(f"{path}: no instances")
    return instances


def read_activity(path, wanted):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Unusable(f"{path}:{number}: unparsed activity line: {line.strip()!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Unusable(f"{path}:{number}: not a number: {line.strip()!r}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Unusable(f"{path}: no activity for {len(missing)} pins, first {missing[0]}")
    return found


def activity_name(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def add(row, values, offset=0):
    for index, value in enumerate(values):
        row[offset + index] += value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", type=Path, help="final database")
    parser.add_argument("signoff", type=Path, help="sign-off out folder of that database")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--classes", type=Path, help="clock cell list already written")
    parser.add_argument("--edit", type=Path, help="Tcl sourced after the database is read")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    report_json = args.signoff / "report.json"
    try:
        figures = json.loads(report_json.read_text())["figures"]
        period_ns = float(figures["period_ev_clk_ns"])
        signoff_total = float(figures["power_mw"])
        signoff_clock = float(figures["clock_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{report_json}: {error!r}")

    if args.classes:
        classes = args.classes
    elif args.odb and args.odb.is_file():
        classes = classify(args.odb.resolve(), args.out.resolve(), args.edit)
    else:
        raise Unusable(f"database {args.odb} not found")
    cells, sinks = read_classes(classes)
    instances = read_instances(args.signoff / "power" / "instances.tsv")

    # Every clock cell and sink must be a cell of the sign-off run, and
    # every clock gate of the sign-off run a classified cell.
    absent = [name for name in list(cells) + [sink[4] for sink in sinks] if name not in instances]
    if absent:
        raise Unusable(f"{len(absent)} cells of the database not in instances.tsv, first {absent[0]}")
    loose = [name for name, (cell, *_) in instances.items()
             if cell.startswith("sg13g2_slgcp") and name not in cells]
    if loose:
        raise Unusable(f"{len(loose)} clock gates in instances.tsv not classified, first {loose[0]}")

    total = [0.0, 0.0, 0.0, 0.0]
    for cell, *values in instances.values():
        add(total, values)
    block_mw = total[3] * 1e3
    if abs(block_mw - signoff_total) > TOTAL_TOLERANCE * signoff_total:
        raise Unusable(f"instances.tsv sums to {block_mw:.3f} mW, report.json gives {signoff_total:.3f} mW")

    # ------------------------------------------------------------ by unit
    flops = {sink[4] for sink in sinks if sink[1] == "flop"}
    units = {}
    for name, (cell, *values) in instances.items():
        if name in cells:
            unit = "clock network"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            unit = "fill and decap"
        elif match := UNIT.match(name):
            unit = match.group(1)
        else:
            unit = "top level"
        row = units.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        add(row, values, 1)
        if name in flops:
            row[5] += values[3]
        elif cell.startswith("RM_IHPSG13"):
            row[6] += values[3]

    # ------------------------------------------------------------ by clock level
    levels = {}
    for name, (clock, level, region, master) in cells.items():
        row = levels.setdefault((clock, level), [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        add(row, instances[name][1:], 1)
    for clock, rows in LEVELS.items():
        for level, _ in rows:
            levels.setdefault((clock, level), [0, 0.0, 0.0, 0.0, 0.0])
    for clock in LEVELS:
        row = [0, 0.0, 0.0, 0.0, 0.0]
        for sink in sinks:
            if sink[0] == clock and sink[1] == "flop":
                row[0] += 1
                row[1] += instances[sink[4]][1]
        row[4] = row[1]
        levels[(clock, "flop_internal")] = row

    # ------------------------------------------------------------ activity
    frequency = 1e3 / period_ns * 1e6
    ev_flops = [sink for sink in sinks if sink[0] == "ev_clk" and sink[1] == "flop"]
    gates = {name: region for name, (clock, level, region, _) in cells.items()
             if clock == "ev_clk" and level == "regional_gate"}
    wanted = {activity_name(sink[4], sink[5]) for sink in ev_flops}
    wanted |= {activity_name(name, "GCLK") for name in gates}
    activity = read_activity(args.signoff / "activity" / "activity.tcl", wanted)

    regions = {}
    for clock, kind, region, behind, name, pin in sinks:
        if clock != "ev_clk":
            continue
        row = regions.setdefault(region, {"flops": 0, "macros": 0, "toggles": 0.0, "behind": 0,
                                          "internal": 0.0, "leaf": 0.0, "open": None})
        if kind == "macro":
            row["macros"] += 1
            continue
        row["flops"] += 1
        row["behind"] += behind
        row["toggles"] += activity[activity_name(name, pin)][0] / 2.0 / frequency
        row["internal"] += instances[name][1]
    for name, (clock, level, region, _) in cells.items():
        if clock == "ev_clk" and level in ("gate_driver", "leaf", "register_gate") and region in regions:
            regions[region]["leaf"] += instances[name][4]
    for name, region in gates.items():
        regions[region]["open"] = activity[activity_name(name, "GCLK")][0] / 2.0 / frequency
    if "always_on" in regions:
        regions["always_on"]["open"] = 1.0

    flop_count = sum(row["flops"] for row in regions.values())
    if flop_count == 0:
        raise Unusable("no ev_clk flops found")
    toggle_share = sum(row["toggles"] for row in regions.values()) / flop_count
    behind_count = sum(row["behind"] for row in regions.values())

    # ------------------------------------------------------------ report
    lines = []
    tsv = ["section\tname\tfigure\tvalue"]

    def record(section, name, **values):
        for figure, value in values.items():
            tsv.append(f"{section}\t{name}\t{figure}\t{value:.6g}")

    def share(value):
        return value / total[3]

    lines += [f"Workload power at the typical corner, from {args.signoff}",
              f"Block total {block_mw:.2f} mW (report.json {signoff_total:.2f} mW), "
              f"ev_clk {1e3 / period_ns:.2f} MHz", ""]

    lines += ["Power by unit. Clock network cells of every clock are counted apart; flops and SRAMs",
              "stay in their units.", "",
              f"{'Unit':<28} {'Cells':>7} {'mW':>8} {'Flops mW':>9} {'SRAM mW':>8} {'Share':>7}"]
    for unit, row in sorted(units.items(), key=lambda item: -item[1][4]):
        lines.append(f"{unit:<28} {row[0]:>7d} {row[4] * 1e3:>8.3f} {row[5] * 1e3:>9.3f} "
                     f"{row[6] * 1e3:>8.3f} {100 * share(row[4]):>6.1f}%")
        record("unit", unit, cells=row[0], internal_mw=row[1] * 1e3, switching_mw=row[2] * 1e3,
               leakage_mw=row[3] * 1e3, total_mw=row[4] * 1e3, flops_mw=row[5] * 1e3,
               sram_mw=row[6] * 1e3, share=share(row[4]))
    lines.append(f"{'Total':<28} {sum(row[0] for row in units.values()):>7d} {block_mw:>8.3f}")
    lines.append("")

    lines += ["Clock power by level. A cell's switching power is that of the net it drives (wire and",
              "pin capacitance), so the leaf buffers' figure holds the flop and SRAM clock pin",
              "capacitance. The flop rows give the flops' whole internal power, which is counted in",
              "the units above and not in the clock network.", "",
              f"{'Clock':<9} {'Level':<36} {'Cells':>6} {'Int. mW':>8} {'Sw. mW':>8} {'Leak. mW':>9} "
              f"{'Total mW':>9} {'Share':>7}"]
    network = [0, 0.0, 0.0, 0.0, 0.0]
    for clock, rows in LEVELS.items():
        for level, label in rows + [("flop_internal", "flops, internal power")]:
            row = levels[(clock, level)]
            lines.append(f"{clock:<9} {label:<36} {row[0]:>6d} {row[1] * 1e3:>8.3f} {row[2] * 1e3:>8.3f} "
                         f"{row[3] * 1e3:>9.4f} {row[4] * 1e3:>9.3f} {100 * share(row[4]):>6.1f}%")
            record(clock, level, cells=row[0], internal_mw=row[1] * 1e3, switching_mw=row[2] * 1e3,
                   leakage_mw=row[3] * 1e3, total_mw=row[4] * 1e3, share=share(row[4]))
            if level != "flop_internal":
                add(network, row)
    lines.append(f"{'all':<9} {'clock network cells':<36} {network[0]:>6d} {network[1] * 1e3:>8.3f} "
                 f"{network[2] * 1e3:>8.3f} {network[3] * 1e3:>9.4f} {network[4] * 1e3:>9.3f} "
                 f"{100 * share(network[4]):>6.1f}%")
    lines.append(f"The sign-off run's clock group is {signoff_clock:.3f} mW.")
    lines.append("")

    lines += ["ev_clk by region. Gate open is the share of cycles in which the regional gate passes a",
              "clock edge, and flop clock the mean share of the region's flop clock pins that see one.",
              "Below gate holds the gate drivers, leaf buffers and register-level gates.", "",
              f"{'Region':<10} {'Flops':>6} {'SRAM pins':>9} {'Gate open':>9} {'Flop clock':>10} "
              f"{'Below gate mW':>13} {'Flop int. mW':>12}"]
    order = sorted(regions, key=lambda label: (label == "always_on", label))
    for region in order:
        row = regions[region]
        mean = row["toggles"] / row["flops"] if row["flops"] else 0.0
        lines.append(f"{region:<10} {row['flops']:>6d} {row['macros']:>9d} {row['open']:>9.3f} {mean:>10.3f} "
                     f"{row['leaf'] * 1e3:>13.3f} {row['internal'] * 1e3:>12.3f}")
        record("region", region, flops=row["flops"], sram_pins=row["macros"], gate_open=row["open"],
               flop_clock=mean, below_gate_mw=row["leaf"] * 1e3, flop_internal_mw=row["internal"] * 1e3)
    lines.append("")

    lines += [f"Mean share of ev_clk flop clock pins that toggle in a workload cycle: {toggle_share:.3f} "
              f"({flop_count} flops)",
              f"ev_clk flops behind a register-level gate: {behind_count} of {flop_count} "
              f"({100 * behind_count / flop_count:.1f}%)"]
    record("block", "sora_evr", total_mw=block_mw, clock_network_mw=network[4] * 1e3, ev_clk_flops=flop_count,
           flop_clock=toggle_share, flops_behind_register_gates=behind_count,
           behind_register_gates=behind_count / flop_count)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    (args.out / "power_report.txt").write_text(text)
    (args.out / "power_report.tsv").write_text("\n".join(tsv) + "\n")
    print(f"power report: written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, OSError) as error:
        print(f"power report: FAIL: {error}")
        sys.exit(1)
