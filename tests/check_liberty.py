#!/usr/bin/env python3
# ==============================================================================
# check_liberty.py
# Block timing models against the netlist and constraints
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNER_ORDER = ("slow", "typ", "fast")
DELAY_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def statement(parent):
        # Simple attributes may end without a semicolon, as OpenSTA writes area.
        key = take()
        following = take()
        if following == ":":
            parent.attributes[key] = unquote(take())
            if position < len(tokens) and tokens[position] == ";":
                take()
            return
        if following != "(":
            raise Unreadable(f"{path}: unparsed statement '{key} {following}'")
        arguments = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                arguments.append(unquote(token))
        take(")")
        if position < len(tokens) and tokens[position] == "{":
            take()
            group = Group(key, arguments)
            while tokens[position] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            parent.complex.setdefault(key, []).append(arguments)
            if position < len(tokens) and tokens[position] == ";":
                take()

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cell_pins(cell):
    # {bit name: pin group}, bus members included
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" in bus.attributes:
                pin.attributes.setdefault("direction", bus.attributes["direction"])
            pins[pin.name()] = pin
        if not bus.children("pin"):
            raise Unreadable(f"bus {bus.name()} lists no bits")
    return pins


def largest_delay(timing):
    values = []
    for table in ("cell_rise", "cell_fall"):
        for group in timing.children(table):
            rows = [row for arguments in group.complex.get("values", []) for row in arguments]
            if not rows:
                raise Unreadable(f"a {table} table without values")
            for row in rows:
                values += [float(value) for value in re.split(r"[,\s]+", row.strip()) if value]
    if not values:
        raise Unreadable("a delay arc without a cell_rise or cell_fall table")
    return max(values)


def delay_arcs(pins):
    # {(pin, related pin, timing type): largest delay}
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in DELAY_ARCS:
                key = (name, timing.attributes.get("related_pin", name), kind)
                arcs[key] = max(arcs.get(key, 0.0), largest_delay(timing))
    return arcs


# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_ports(path):
    # Module name and {bit name: direction}
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, one expected")
    ports = {}
    for direction, high, low, names in DECLARATION.findall(text):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if high:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: no port")
    return modules[0], ports


def read_clock_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for line in re.findall(r"^\s*create_clock\b.*$", text, re.M):
        match = re.search(r"\[get_ports\s+\{?\s*([^\]\}]+?)\s*\}?\]", line)
        if not match:
            raise Unreadable(f"{path}: unparsed clock '{line.strip()}'")
        ports.update(match.group(1).split())
    if not ports:
        raise Unreadable(f"{path}: no create_clock on a port")
    return ports


def read_by_sta(paths):
    # Each model read by OpenSTA alone. A warning or error counts as a fault.
    script = "foreach liberty $::env(CHECK_LIBERTY_FILES) { read_liberty $liberty }\n" \
             "puts \"check_liberty: read to the end\"\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    faults = []
    try:
        for path in paths:
            environment = dict(os.environ, CHECK_LIBERTY_FILES=path)
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                        env=environment, capture_output=True, text=True, timeout=300)
            except (OSError, subprocess.TimeoutExpired) as error:
                faults.append(f"{path}: sta did not run ({error})")
                continue
            output = result.stdout + result.stderr
            messages = [line for line in output.splitlines() if re.match(r"^(Warning|Error)", line)]
            if result.returncode != 0 or "check_liberty: read to the end" not in output:
                faults.append(f"{path}: sta stopped reading it (status {result.returncode})")
            for line in messages:
                faults.append(f"{path}: sta: {line}")
    finally:
        os.unlink(handle.name)
    return faults


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--power-netlist", required=True, help="the same with supply pins")
    parser.add_argument("--sdc", required=True, help="constraints of the mode that the models were written in")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        top, ports = read_ports(arguments.netlist)
        power_top, power_ports = read_ports(arguments.power_netlist)
        clocks = read_clock_ports(arguments.sdc)
        libraries = {path: read_liberty(path) for path in arguments.liberty}
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_liberty: {error}")
        print("LIBERTY FAIL: an input cannot be read")
        return 1

    faults = []
    supplies = {name for name in power_ports if name not in ports}
    if power_top != top:
        faults.append(f"the netlists name {top} and {power_top}")
    if not supplies:
        faults.append(f"{arguments.power_netlist}: no supply port")
    for clock in sorted(clocks - set(ports)):
        faults.append(f"clock {clock} of {arguments.sdc} is no port of {top}")
    print(f"check_liberty: {top}, {len(ports)} ports, supplies {' '.join(sorted(supplies))}, "
          f"clocks {' '.join(sorted(clocks))}")

    # Pins, supplies and clocks of each model
    corners = {}
    for path, library in libraries.items():
        cells = library.children("cell")
        if [cell.name() for cell in cells] != [top]:
            faults.append(f"{path}: cells {[cell.name() for cell in cells]}, {top} alone expected")
            continue
        cell = cells[0]
        try:
            pins = cell_pins(cell)
            arcs = delay_arcs(pins)
        except Unreadable as error:
            faults.append(f"{path}: {error}")
            continue
        for name in sorted(set(ports) - set(pins)):
            faults.append(f"{path}: port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{path}: pin {name} is no port of the netlist")
        for name in sorted(set(pins) & set(ports)):
            direction = pins[name].attributes.get("direction")
            if direction != ports[name]:
                faults.append(f"{path}: pin {name} is {direction}, the port is {ports[name]}")
        supply_pins = {group.name() for group in cell.children("pg_pin")}
        if supply_pins != supplies:
            faults.append(f"{path}: supply pins {sorted(supply_pins)}, {sorted(supplies)} expected")
        clock_pins = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
        if clock_pins != clocks:
            faults.append(f"{path}: clock pins {sorted(clock_pins)}, {sorted(clocks)} expected")
        silent = sorted(name for name in pins if ports.get(name) == "output"
                        and not any(key[0] == name for key in arcs))
        if silent:
            faults.append(f"{path}: no delay arc to {len(silent)} outputs, first {silent[0]}")
        corner = library.name().rsplit("_", 1)[-1]
        if corner not in CORNER_ORDER or corner in corners:
            faults.append(f"{path}: library {library.name()} names no corner of its own "
                          f"({', '.join(CORNER_ORDER)})")
        else:
            corners[corner] = (path, arcs)
        print(f"check_liberty: {path}: library {library.name()}, {len(pins)} pins, "
              f"{len(arcs)} delay arcs, nominal {library.attributes.get('nom_voltage')} V, "
              f"{library.attributes.get('nom_temperature')} C")

    # Each corner faster than the one before it. With several corners loaded
    # in one session, the fast model took the slow clock-to-output.
    present = [corner for corner in CORNER_ORDER if corner in corners]
    for corner in CORNER_ORDER:
        if corner not in corners:
            faults.append(f"no model of the {corner} corner")
    compared = 0
    for slower, faster in zip(present, present[1:]):
        slow_path, slow_arcs = corners[slower]
        fast_path, fast_arcs = corners[faster]
        for key in sorted(set(slow_arcs) & set(fast_arcs)):
            compared += 1
            if fast_arcs[key] >= slow_arcs[key]:
                pin, related, kind = key
                faults.append(f"{kind} {related} to {pin}: {fast_arcs[key]:.3f} ns at {faster}, "
                              f"not below {slow_arcs[key]:.3f} ns at {slower}")
        if set(slow_arcs) != set(fast_arcs):
            faults.append(f"the delay arcs of {slower} and {faster} differ")
    if not compared:
        faults.append("no delay arc to compare between corners")
    print(f"check_liberty: {compared} delay arcs compared across {', '.join(present) or 'no corner'}")

    faults += read_by_sta(arguments.liberty)

    for fault in faults:
        print(f"check_liberty: {fault}")
    if faults:
        print(f"LIBERTY FAIL: {len(faults)} faults")
        return 1
    print(f"LIBERTY PASS: {len(libraries)} models match {top}'s ports and clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
