#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py
# Shift simulation through every scan chain of a netlist
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHAINS       = 16
SCAN_FLOP    = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER       = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER     = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS  = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
MARGIN       = 16
TIMEOUT_S    = 1800

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]


class CheckError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} returned {result.returncode}, see {log}\n  "
                         + "\n  ".join(tail))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");") + 2:]

    instances = {}
    loads = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for item in body.split(";"):
        match = statement.match(item)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin_name, net in pin.findall(pins):
            if net.strip().startswith("{"):
                continue
            connections[pin_name] = net_name(net)
            if pin_name not in OUTPUT_PINS:
                loads.setdefault(net_name(net), []).append((name, pin_name))
        instances[name] = (cell, connections)
    return instances, loads


def scan_targets(net, instances, loads):
    # Follow buffers and inverters from a net to the scan inputs and scan
    # outputs it reaches, with the inversion on the way.
    targets = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            targets.append(("port", current, inverted))
        for name, pin_name in loads.get(current, []):
            cell, connections = instances[name]
            if SCAN_FLOP.match(cell) and pin_name == "SCD":
                targets.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin_name == "A":
                pending.append((connections["X"], inverted))
            elif INVERTER.match(cell) and pin_name == "A":
                pending.append((connections["Y"], not inverted))
    return targets


def trace_chains(instances, loads):
    chains = []
    for chain in range(CHAINS):
        flops = []
        inverted = False
        net = f"scan_in[{chain}]"
        while True:
            targets = scan_targets(net, instances, loads)
            if len(targets) != 1:
                found = ", ".join(target[1] for target in targets) or "nothing"
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise CheckError(f"chain {chain}: after {where} the chain reaches {found}")
            kind, name, flipped = targets[0]
            inverted ^= flipped
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {name}")
                break
            if name in flops:
                raise CheckError(f"chain {chain} loops at {name}")
            flops.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                raise CheckError(f"chain {chain}: {name} has no Q connection")
        if inverted:
            raise CheckError(f"chain {chain} inverts between scan_in and scan_out")
        chains.append(flops)
    return chains


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------

def patterns(length):
    # A walking 1 at a different place in every chain, an alternating
    # pattern of opposite phase in neighbouring chains, and a pseudo-random
    # stream of its own per chain, each longer than the longest chain.
    columns = []
    for chain in range(CHAINS):
        walking = [1 if cycle == chain + 1 else 0 for cycle in range(length)]
        alternating = [(cycle + chain) % 2 for cycle in range(length)]
        state = 0xACE1 ^ (chain * 0x1F3)
        random_bits = []
        for _ in range(length):
            bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (bit << 15)
            random_bits.append(state & 1)
        columns.append(walking + alternating + random_bits)
    return [sum(columns[chain][cycle] << chain for chain in range(CHAINS))
            for cycle in range(3 * length)]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def build(out, netlist):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

    # Cell models from the Liberty functions. Their flops update with
    # non-blocking assignments, so a zero-delay clock tree cannot race them.
    cells = f"{out}/cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        f"{out}/cells.log")

    # Verilator refuses an instance named like a net, which OpenROAD's clock
    # buffers often are, so every instance gets a suffix in a copy.
    renamed = f"{out}/netlist_sim.v"
    instance = re.compile(r"^( (?:sg13g2_\w+|RM_IHPSG13_\w+) )(\\\S+|\w+)( +\()")
    with open(netlist) as source, open(renamed, "w") as target:
        for line in source:
            target.write(instance.sub(r"\1\2_cell\3", line))

    run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--top-module", "scan_flush_tb", "--Mdir", f"{out}/obj", "-o", "scan_flush_tb",
         "-CFLAGS", "-O1",
         cells, f"{ROOT}/tests/scan_clock_gate.sv",
         *[f"{sram}/{model}" for model in SRAM_MODELS],
         renamed, f"{ROOT}/tests/scan_flush_tb.sv"],
        f"{out}/build.log")


def simulate(out, stream):
    with open(f"{out}/scan_in.hex", "w") as handle:
        for word in stream:
            handle.write(f"{word:04x}\n")
    run([f"{out}/obj/scan_flush_tb", f"+patterns={out}/scan_in.hex", f"+cycles={len(stream)}"],
        f"{out}/run.log", timeout=TIMEOUT_S)

    observed = {}
    with open(f"{out}/run.log") as handle:
        for line in handle:
            match = re.match(r"^OUT (\d+) ([01xXzZ]{%d})$" % CHAINS, line.strip())
            if match:
                observed[int(match.group(1))] = match.group(2)
    if len(observed) != len(stream):
        raise CheckError(f"{len(observed)} of {len(stream)} shift cycles in {out}/run.log")
    return [observed[cycle].lower() for cycle in range(len(stream))]


def delay_seen(stream, column, chain, longest):
    # The shift count after which the chain's output repeats its input. An
    # unknown bit matches nothing.
    for delay in range(1, longest + MARGIN):
        if all(column[cycle] == str((stream[cycle - delay] >> chain) & 1)
               for cycle in range(delay, len(stream))):
            return delay
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="sed script applied to the written netlist")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    if not os.path.isfile(arguments.odb):
        raise CheckError(f"no database {arguments.odb}")
    netlist = f"{out}/netlist.v"
    with open(f"{out}/write_netlist.tcl", "w") as handle:
        handle.write(f"read_db {os.path.abspath(arguments.odb)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", f"{out}/write_netlist.tcl"],
        f"{out}/write_netlist.log")
    if arguments.edit:
        run(["sed", "-i", "-f", os.path.abspath(arguments.edit), netlist], f"{out}/edit.log")
        print(f"netlist edited with {arguments.edit}")

    instances, loads = read_netlist(netlist)
    chains = trace_chains(instances, loads)
    longest = max(len(flops) for flops in chains)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    stitched = sum(len(flops) for flops in chains)
    print(f"netlist: {len(instances)} instances, {scan_flops} scan flops, {stitched} in chains")
    if stitched != scan_flops:
        raise CheckError(f"{scan_flops - stitched} scan flops are in no chain")

    build(out, netlist)
    stream = patterns(longest + MARGIN)
    observed = simulate(out, stream)

    print()
    print("chain  flops  shifts seen  first flop, last flop")
    failures = 0
    for chain, flops in enumerate(chains):
        column = [word[CHAINS - 1 - chain] for word in observed]
        delay = delay_seen(stream, column, chain, longest)
        seen = str(delay) if delay is not None else "none"
        verdict = "" if delay == len(flops) else "  FAIL"
        failures += bool(verdict)
        print(f"{chain:5d}  {len(flops):5d}  {seen:>11s}  {flops[0]}, {flops[-1]}{verdict}")

    print(f"\n{len(stream)} shift cycles of 40 ns, {time.time() - started:.0f} s")
    if failures:
        print(f"SCAN FLUSH FAIL: {failures} of {CHAINS} chains")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_flush: {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
