#!/usr/bin/env python3
# =============================================================================
# register_activity.py
# Load share of each ev_clk register group in the workload run
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
WORKLOAD = ["+test=workload", "+rx_phase=0.50", "+seed=10", "+period_ns=7.142"]
DUT = "register_activity_tb.bench.dut"
TIMEOUT_S = 600

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
SRAM_LIBS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
GROUP_LINE = re.compile(r"^GROUP (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (all|[\d,]+)$")


class Unusable(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise Unusable(f"{command[0]} returned {result.returncode}, see {log}\n  " + "\n  ".join(tail))


# -----------------------------------------------------------------------------
# Register groups from the elaborated RTL
# -----------------------------------------------------------------------------

def elaborate(source, out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Unusable("PDK_ROOT is not set")
    cell_lib = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_lib = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = sorted(str(path) for path in (source / "rtl").glob("*.sv"))
    if not files:
        raise Unusable(f"no RTL in {source / 'rtl'}")

    # The front end reads the sources as synthesis does. Memories are
    # collected but not mapped, so that every array keeps its declared size
    # and each element becomes a group of its own.
    script = [f"read_liberty -lib {cell_lib}"]
    script += [f"read_liberty -lib {sram_lib}/{macro}_typ_1p20V_25C.lib" for macro in SRAM_LIBS]
    script += [f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top sora_evr {' '.join(files)}",
               "hierarchy -top sora_evr", "proc", "flatten", "opt_clean", "memory_collect",
               f"write_json {out}/registers.json"]
    (out / "registers.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-s", str(out / "registers.ys")], out / "registers.log",
        env=dict(os.environ, TMPDIR="/tmp"))
    return json.loads((out / "registers.json").read_text())["modules"]["sora_evr"]


def signal_bits(netnames):
    # Each bit of the design to its visible names, as (name, index)
    names = defaultdict(list)
    for name, net in netnames.items():
        if net["hide_name"]:
            continue
        offset = int(net.get("offset", 0))
        upto = bool(net.get("upto", 0))
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if upto else position)
            names[bit].append((name, index))
    return names


def group_list(module):
    cells = module["cells"]
    names = signal_bits(module["netnames"])
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell)

    def trace(bit, owner):
        # Clock gates passed on the way to the clock mux, innermost first
        gates = []
        while True:
            if bit not in drivers:
                raise Unusable(f"the clock of {owner} has no driver")
            name, cell = drivers[bit]
            if cell["type"].startswith("sg13g2_slgcp"):
                gates.append((name, cell))
                bit = cell["connections"]["CLK"][0]
            elif cell["type"].startswith("sg13g2_mux2"):
                ports = [net for net, _ in names[cell["connections"]["A0"][0]] if "." not in net]
                if len(ports) != 1:
                    raise Unusable(f"the clock mux {name} of {owner} has no port on A0")
                return ports[0], gates
            else:
                raise Unusable(f"the clock of {owner} comes from {name} ({cell['type']})")

    groups = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$mem_v2":
            parameters = cell["parameters"]
            size, offset, width = (int(parameters[key], 2) for key in ("SIZE", "OFFSET", "WIDTH"))
            clock, gates = trace(cell["connections"]["WR_CLK"][0], name)
            for element in range(offset, offset + size):
                groups.append([f"{name}[{element}]", width, "all", width, clock, gates])
        elif re.match(r"^\$(a?dffe?|aldffe?|sdffc?e?|adlatch|dffsre?)$", kind):
            if not name.startswith("$driver$"):
                raise Unusable(f"register cell {name} ({kind}) has no signal name")
            # A process that drives a slice of a signal is named with the slice
            signal = name[len("$driver$"):]
            if signal not in module["netnames"]:
                signal = re.sub(r"\[\d+(:\d+)?\]$", "", signal)
            bits = []
            for bit in cell["connections"]["Q"]:
                found = [index for net, index in names[bit] if net == signal]
                if len(found) != 1:
                    raise Unusable(f"bit of {signal} not found among its names")
                bits.append(found[0])
            clock, gates = trace(cell["connections"]["CLK"][0], signal)
            groups.append([signal, len(module["netnames"][signal]["bits"]), bits, len(bits), clock, gates])
        elif kind.startswith("$") and ("dff" in kind or "latch" in kind or kind.startswith("$mem")):
            raise Unusable(f"register cell {name} of unknown type {kind}")

    # Parts of one signal from several processes form one group
    merged = {}
    for group, size, bits, width, clock, gates in groups:
        if group in merged:
            previous = merged[group]
            if previous[4] != clock or previous[2] == "all" or bits == "all":
                raise Unusable(f"{group} is driven from two clocks or twice")
            previous[2] = sorted(previous[2] + bits)
            previous[3] += width
        else:
            merged[group] = [group, size, bits, width, clock, gates]

    # The outermost gate in the clocks and resets unit is the regional gate.
    # Its region is named after the registers behind it.
    regional = defaultdict(list)
    for entry in merged.values():
        gates = entry[5]
        if gates and gates[-1][0].startswith("u_clock_reset."):
            regional[gates[-1][0]].append(entry[0])
    labels = {}
    for gate, members in regional.items():
        votes = defaultdict(int)
        for member in members:
            if match := re.match(r"^gen_channel\[(\d+)\]\.", member):
                votes[f"channel{match.group(1)}"] += 1
            elif re.match(r"^u_(lookup|event_fifo)\.", member):
                votes["lookup"] += 1
        if not votes:
            raise Unusable(f"regional gate {gate} clocks no known region")
        labels[gate] = max(votes, key=votes.get)

    listed = []
    for group, size, bits, width, clock, gates in sorted(merged.values()):
        region = clock
        if clock == "ev_clk":
            region = "always_on"
            if gates and gates[-1][0] in labels:
                region = labels[gates[-1][0]]
                gates = gates[:-1]
        register_gate = gates[0][0] if gates else "-"
        if any(gate[0].startswith("u_clock_reset.") for gate in gates):
            raise Unusable(f"{group} sits behind two gates of the clocks and resets unit")
        bit_text = "all" if bits == "all" else ",".join(str(bit) for bit in bits)
        listed.append((group, clock, region, register_gate, width, size, bit_text))
    # Any one-bit name of a regional gate's enable will do in the waveform
    enables = {}
    for gate, label in labels.items():
        bit = cells[gate]["connections"]["GATE"][0]
        enables[label] = sorted((net for net, _ in names[bit] if len(module["netnames"][net]["bits"]) == 1),
                                key=len)
        if not enables[label]:
            raise Unusable(f"the enable of {gate} has no one-bit name")
    return listed, enables


def write_groups(path, groups, enables):
    lines = [f"GROUP {group} {clock} {region} {gate} {width} {size} {bits}"
             for group, clock, region, gate, width, size, bits in groups]
    for region, candidates in sorted(enables.items()):
        lines.append(f"ENABLE {region} {' '.join(candidates)}")
    path.write_text("\n".join(lines) + "\n")


def read_groups(path):
    groups = []
    enables = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := GROUP_LINE.match(line):
            group, clock, region, gate, width, size, bits = match.groups()
            groups.append((group, clock, region, gate, int(width), int(size), bits))
        elif line.startswith("ENABLE ") and len(line.split()) >= 3:
            enables[line.split()[1]] = line.split()[2:]
        else:
            raise Unusable(f"{path}:{number}: unparsed line: {line!r}")
    if not groups:
        raise Unusable(f"{path}: no groups")
    return groups, enables


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(source, out):
    pdk = os.environ.get("PDK_ROOT")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    run(["verilator", "--binary", "--timing", "--trace", "-j", "4", "--build-jobs", "4",
         "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--top-module", "register_activity_tb", f"-I{source}/tb", f"-I{source}/model",
         "--Mdir", str(out / "obj"), "-o", "register_activity_tb",
         "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1",
         f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v",
         *[f"{sram}/{model}" for model in SRAM_MODELS],
         *sorted(str(path) for path in (source / "rtl").glob("*.sv")),
         str(source / "model" / "evr_model_pkg.sv"), str(source / "tb" / "sora_evr_tb.sv"),
         str(REPO / "tests" / "register_activity_tb.sv")],
        out / "build.log", cwd=source)
    vcd = out / "workload.vcd"
    run([str(out / "obj" / "register_activity_tb"), *WORKLOAD, f"+vcd={vcd}"],
        out / "run.log", timeout=TIMEOUT_S)
    return vcd, out / "run.log"


def check_log(log):
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Unusable(f"the workload run did not end in BENCH PASS, see {log}")


# -----------------------------------------------------------------------------
# Waveform
# -----------------------------------------------------------------------------

def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def read_header(handle):
    scopes = []
    variables = defaultdict(list)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            variables[".".join(scopes + [words[4]])].append((words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            return variables
    raise Unusable("the waveform has no end of definitions")


def count_loads(vcd, groups, enables):
    with open(vcd) as handle:
        variables = read_header(handle)

        def lookup(name):
            found = variables.get(f"{DUT}.{name}")
            if not found:
                return None
            return found[0]

        clock = lookup("ev_clk")
        reset = lookup("ev_rst_n")
        if clock is None or reset is None:
            raise Unusable("ev_clk or ev_rst_n missing from the waveform")

        # Each group reads its bits from one waveform variable. An unpacked
        # array that the RTL resets in a loop elaborates to one register, and
        # the waveform gives its elements, the first at the top bits.
        watched = {}
        missing = []
        for group, _, region, gate, width, size, bits in groups:
            found = lookup(group)
            if bits == "all":
                if found is None:
                    missing.append(group)
                elif found[1] != width:
                    raise Unusable(f"{group} is {found[1]} bits in the waveform, {width} in the RTL")
                else:
                    watched[group] = (found[0], width, None, region, gate)
                continue
            indices = [int(bit) for bit in bits.split(",")]
            if found is not None:
                if found[1] != size:
                    raise Unusable(f"{group} is {found[1]} bits in the waveform, {size} in the RTL")
                watched[group] = (found[0], size, [size - 1 - index for index in indices], region, gate)
                continue
            elements = []
            while (element := lookup(f"{group}[{len(elements)}]")) is not None:
                elements.append(element)
            if not elements or sum(element[1] for element in elements) != size \
                    or len({element[1] for element in elements}) != 1:
                missing.append(group)
                continue
            step = elements[0][1]
            picked = defaultdict(list)
            for index in indices:
                picked[len(elements) - 1 - index // step].append(step - 1 - index % step)
            for element, picks in sorted(picked.items()):
                code = elements[element][0]
                watched[f"{group}[{element}]"] = (code, step, sorted(picks), region, gate)
        if missing:
            raise Unusable(f"{len(missing)} registers of the group list missing from the waveform, "
                           f"first {missing[0]}")
        enable_codes = {}
        for region, candidates in enables.items():
            for candidate in candidates:
                found = lookup(candidate)
                if found:
                    enable_codes[region] = found
                    break
            else:
                raise Unusable(f"no enable of the {region} gate in the waveform")

        values = {}
        reset_end = None
        time = 0
        edges = []
        pending = []

        def settle():
            # Values before this instant's changes are those the edge samples
            nonlocal reset_end
            rising = any(code == clock[0] and value == "1" for code, value in pending)
            if rising and reset_end is not None and values.get(reset[0]) == "1":
                edges.append(snapshot())
            for code, value in pending:
                values[code] = value
                if code == reset[0] and value == "1":
                    reset_end = time
            pending.clear()

        def snapshot():
            sample = {}
            for group, (code, width, picks, _, _) in watched.items():
                value = widen(values.get(code, "x"), width)
                sample[group] = value if picks is None else "".join(value[pick] for pick in picks)
            for region, (code, width) in enable_codes.items():
                sample[f"enable {region}"] = widen(values.get(code, "x"), width)
            return sample

        for line in handle:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
            elif head in "01xz":
                pending.append((line[1:].strip(), head))
            elif head in "bB":
                value, code = line[1:].split()
                pending.append((code, value))
            elif head in "rR":
                continue
        settle()
        edges.append(snapshot())

    if len(edges) < 2:
        raise Unusable("no ev_clk cycles after ev_rst_n")
    cycles = len(edges) - 1
    loads = {group: 0 for group in watched}
    opened = {region: 0 for region in enable_codes}
    for before, after in zip(edges, edges[1:]):
        for group in watched:
            if before[group] != after[group]:
                loads[group] += 1
        for region in enable_codes:
            if before[f"enable {region}"] == "1":
                opened[region] += 1
    return cycles, loads, opened, watched


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def kind_of(group):
    return re.sub(r"gen_channel\[\d+\]", "gen_channel[*]", group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=REPO,
                        help="folder holding rtl/, tb/ and model/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--groups", type=Path, help="group list already written")
    parser.add_argument("--vcd", type=Path, help="waveform of a run already made")
    parser.add_argument("--log", type=Path, help="log of that run")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    source = args.source.resolve()

    if args.groups:
        groups, enables = read_groups(args.groups)
    else:
        groups, enables = group_list(elaborate(source, out))
        write_groups(out / "register_groups.txt", groups, enables)
    if args.vcd:
        if not args.log:
            raise Unusable("--vcd needs the --log of its run")
        vcd, log = args.vcd, args.log
    else:
        vcd, log = simulate(source, out)
    check_log(log)

    ev_groups = [group for group in groups if group[1] == "ev_clk"]
    cycles, loads, opened, watched = count_loads(vcd, ev_groups, enables)

    rows = defaultdict(lambda: {"flops": 0, "loads": 0, "members": 0, "regions": set(), "gates": 0})
    for group, (code, width, picks, region, gate) in watched.items():
        row = rows[kind_of(group)]
        row["flops"] += width if picks is None else len(picks)
        row["loads"] += loads[group]
        row["members"] += 1
        row["regions"].add("channel" if region.startswith("channel") else region)
        row["gates"] += gate != "-"

    channel_open = [opened[region] / cycles for region in opened if region.startswith("channel")]
    open_share = {"always_on": 1.0}
    if channel_open:
        open_share["channel"] = sum(channel_open) / len(channel_open)
    if "lookup" in opened:
        open_share["lookup"] = opened["lookup"] / cycles

    lines = [f"Register groups of ev_clk in the workload run, {cycles} ev_clk cycles after ev_rst_n",
             "Load is the share of cycles in which the group takes a new value. Groups of the eight",
             "channels are summed, their load share averaged. Gate open is the share of cycles in",
             "which the region's gate is enabled.", "",
             f"{'Region':<10} {'Gate open':>9}"]
    for region in sorted(opened):
        lines.append(f"{region:<10} {opened[region] / cycles:>9.3f}")
    if channel_open:
        lines.append(f"{'channels':<10} {open_share['channel']:>9.3f}")
    lines.append("")
    lines.append(f"{'Group':<60} {'Region':<9} {'Flops':>6} {'Load':>6} {'Per open':>8} {'Gated':>5}")
    tsv = ["group\tregion\tflops\tmembers\tload_share\tload_per_open_cycle\tregister_gates"]
    weighted = defaultdict(lambda: [0, 0.0])
    for kind, row in sorted(rows.items(), key=lambda item: (sorted(item[1]["regions"]), item[0])):
        region = "/".join(sorted(row["regions"]))
        share = row["loads"] / row["members"] / cycles
        per_open = share / open_share[region] if open_share.get(region) else float("nan")
        lines.append(f"{kind:<60} {region:<9} {row['flops']:>6d} {share:>6.3f} {per_open:>8.3f} "
                     f"{row['gates']:>2d}/{row['members']:<2d}")
        tsv.append(f"{kind}\t{region}\t{row['flops']}\t{row['members']}\t{share:.5f}\t{per_open:.5f}\t{row['gates']}")
        weighted[region][0] += row["flops"]
        weighted[region][1] += row["flops"] * share
    lines.append("")
    lines.append(f"{'Region':<10} {'Flops':>6} {'Mean load':>9} {'Gate open':>9}")
    for region, (flops, sum_share) in sorted(weighted.items()):
        lines.append(f"{region:<10} {flops:>6d} {sum_share / flops:>9.3f} {open_share.get(region, float('nan')):>9.3f}")
    lines.append(f"{len(watched)} ev_clk register groups, {sum(g[4] for g in ev_groups)} flops; "
                 f"{len(groups) - len(ev_groups)} groups of rx_clk and reg_clk left out")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    (out / "register_activity.txt").write_text(text)
    (out / "register_activity.tsv").write_text("\n".join(tsv) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, OSError, subprocess.TimeoutExpired) as error:
        print(f"register activity: FAIL: {error}")
        sys.exit(1)
