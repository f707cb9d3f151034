#!/usr/bin/env python3
# =============================================================================
# power_idle_report.py
# Idle power table from the OpenROAD power report
# =============================================================================

import json
import re
import sys

GROUPS = ["Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"]
FIELDS = ["internal", "switching", "leakage", "total"]

# Pins left without waveform activity take default activity, so more than a
# few of them would make the estimate meaningless.
UNANNOTATED_LIMIT = 0.01


class Unusable(Exception):
    pass


def main():
    if len(sys.argv) != 4:
        raise Unusable("usage: power_idle_report.py POWER_JSON POWER_LOG RUN_LOG")
    json_path, power_log, run_log = sys.argv[1:]

    window = None
    passed = False
    with open(run_log) as handle:
        for line in handle:
            if match := re.match(r"^IDLE WINDOW ([\d.]+) ([\d.]+) ns, (\d+) ev_clk cycles$", line.strip()):
                window = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
            passed |= line.strip() == "IDLE PASS"
    if window is None or not passed:
        raise Unusable(f"{run_log}: no idle window that passed")

    counts = {}
    with open(power_log) as handle:
        for line in handle:
            if match := re.match(r"^(vcd|unannotated)\s+(\d+)$", line.strip()):
                counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise Unusable(f"{power_log}: no activity annotation counts")
    pins = counts["vcd"] + counts["unannotated"]
    if pins == 0 or counts["unannotated"] > UNANNOTATED_LIMIT * pins:
        raise Unusable(f"{counts['unannotated']} of {pins} pins have no activity from the waveform")

    try:
        with open(json_path) as handle:
            report = json.load(handle)
        power = {group: [float(report[group][field]) * 1e3 for field in FIELDS] for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{json_path}: {error!r}")
    parts = sum(power[group][3] for group in GROUPS if group != "Total")
    if abs(parts - power["Total"][3]) > 0.01 * max(power["Total"][3], 1e-9):
        raise Unusable(f"{json_path}: the groups sum to {parts:.4f} mW, the total is {power['Total'][3]:.4f} mW")

    start, end, cycles = window
    lines = [f"Idle power at the typical corner, an estimate: {cycles} ev_clk cycles "
             f"({start:.0f} to {end:.0f} ns), {counts['vcd']} of {pins} pins annotated from the waveform", "",
             f"{'Group':<14} {'Internal mW':>11} {'Switching mW':>12} {'Leakage mW':>10} {'Total mW':>9}"]
    for group in GROUPS:
        internal, switching, leakage, total = power[group]
        lines.append(f"{group:<14} {internal:>11.3f} {switching:>12.3f} {leakage:>10.4f} {total:>9.3f}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, OSError) as error:
        print(f"idle power: FAIL: {error}")
        sys.exit(1)
