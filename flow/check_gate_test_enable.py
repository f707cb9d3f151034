#!/usr/bin/env python3
# ==============================================================================
# check_gate_test_enable.py
# Clock gate test enables driven from scan_en
# ==============================================================================

import argparse
import bisect
import glob
import os
import re
import sys


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\b(?:cell|pin|bus|bundle)\s*\(\s*"?(?P<name>[^")\s]+)"?\s*\)\s*\{)'
    r'|(?P<direction>\bdirection\s*:\s*"?(?P<value>\w+)"?)'
    r'|(?P<open>\{)|(?P<close>\})'
    r'|(?P<comment>/\*.*?\*/)|(?P<string>"[^"]*")',
    re.S)


def read_liberty(path, directions):
    with open(path) as file:
        text = file.read()
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group").split("(")[0].strip()
            stack.append((kind, match.group("name")))
            if kind == "cell":
                cell = match.group("name")
                directions.setdefault(cell, {})
        elif match.group("open"):
            stack.append(("other", None))
        elif match.group("close"):
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
        elif match.group("direction") and cell and stack and stack[-1][0] in ("pin", "bus", "bundle"):
            directions[cell][stack[-1][1]] = match.group("value")


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

# Structural Verilog as Yosys and OpenROAD write it: non-ANSI module headers,
# declarations, assigns and instances with named connections. Anything else
# stops the check.
VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\(\*.*?\*\))|(//[^\n]*)|(/\*.*?\*/)|([()\[\]{},;:.=#]))", re.S)


def tokens(text):
    position = 0
    result = []
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"line {line}: unparsed text {rest[:40]!r}")
            return result
        escaped, name, number, _, _, _, symbol = match.groups()
        if escaped is not None:
            result.append(("id", escaped[1:], match.start(0)))
        elif name is not None:
            result.append(("id", name, match.start(0)))
        elif number is not None:
            result.append(("number", number.replace(" ", ""), match.start(0)))
        elif symbol is not None:
            result.append(("sym", symbol, match.start(0)))
        position = match.end(0)


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.by_name = {}
        self.drivers = None


# A place in the netlist, turned into a line number only when printed
class Place:
    def __init__(self, lines, offset):
        self.lines = lines
        self.offset = offset

    def __str__(self):
        return f"line {bisect.bisect_left(self.lines, self.offset) + 1}"

    def __format__(self, spec):
        return str(self)


class Parser:
    def __init__(self, text):
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.items = tokens(text)
        self.index = 0

    def where(self):
        offset = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return Place(self.lines, offset)

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value and item[1] != value):
            wanted = value or kind or "a token"
            raise NetlistError(f"{self.where()}: expected {wanted}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.where()}: unparsed construct {self.peek()[1]!r} outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        self.take("sym", "(")
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{self.where()}: ANSI port declarations are not read")
                module.ports.append(self.take("id"))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
        self.take("sym", ")")
        self.take("sym", ";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind != "id":
                raise NetlistError(f"{self.where()}: unparsed construct {value!r}")
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("sym", "=")
                right = self.expression()
                self.take("sym", ";")
                module.assigns.append((left, right, self.where()))
            elif value in ("reg", "supply0", "supply1", "tri", "parameter", "localparam", "always",
                           "initial", "specify", "defparam", "generate", "function", "task"):
                raise NetlistError(f"{self.where()}: unparsed construct {value!r}")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take("id")
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            self.take("sym", ":")
            low = int(self.take("number"))
            self.take("sym", "]")
            bits = (high, low)
        while True:
            name = self.take("id")
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.where()}: net declaration assignment of {name}")
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("sym", ";")
            return

    def instance(self, module):
        cell = self.take("id")
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.where()}: parameterized instance of {cell}")
        name = self.take("id")
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.where()}: instance array {name}")
        self.take("sym", "(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.where()}: connection by position on {name}")
            self.take()
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take("sym", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        if name in module.by_name:
            raise NetlistError(f"{self.where()}: second instance named {name}")
        module.instances.append((cell, name, pins, self.where()))
        module.by_name[name] = module.instances[-1]

    # An expression is kept as a list of terms, expanded to bits later when
    # the declared ranges are known.
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            terms = []
            while True:
                if self.peek()[0] == "number" and self.items[self.index + 1][1] == "{":
                    raise NetlistError(f"{self.where()}: replication is not read")
                terms.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("sym", "}")
                return terms
        if kind == "number":
            self.take()
            return [("const", value)]
        name = self.take("id")
        if name in KEYWORDS:
            raise NetlistError(f"{self.where()}: unexpected {name!r}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
            self.take("sym", "]")
            return [("select", name, high, low)]
        return [("net", name)]


# ------------------------------------------------------------------------------
# Bits and drivers
# ------------------------------------------------------------------------------

def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [("const", text)] if text.isdigit() else None
    width = int(match.group(1))
    return [("const", text)] * width


def expand(module, terms, where):
    bits = []
    for term in terms:
        if term[0] == "const":
            expanded = constant_bits(term[1])
            if expanded is None:
                raise NetlistError(f"{where}: unparsed constant {term[1]}")
            bits.extend(expanded)
        elif term[0] == "net":
            if term[1] in module.ranges:
                high, low = module.ranges[term[1]]
                step = -1 if high >= low else 1
                bits.extend((term[1], index) for index in range(high, low + step, step))
            else:
                bits.append((term[1], None))
        else:
            _, name, high, low = term
            if name not in module.ranges:
                raise NetlistError(f"{where}: select of undeclared or scalar net {name}")
            step = -1 if high >= low else 1
            bits.extend((name, index) for index in range(high, low + step, step))
    return bits


def port_bits(module, port):
    return expand(module, [("net", port)], module.name)


def build_drivers(module, modules, liberty):
    drivers = {}

    def add(bit, driver):
        drivers.setdefault(bit, []).append(driver)

    for port, direction in module.directions.items():
        if direction in ("input", "inout"):
            for bit in port_bits(module, port):
                add(bit, ("port", port, bit))
    for left, right, where in module.assigns:
        left_bits = expand(module, left, where)
        right_bits = expand(module, right, where)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{module.name} {where}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for bit, source in zip(left_bits, right_bits):
            add(bit, ("assign", source))
    for cell, name, pins, where in module.instances:
        for pin, terms in pins.items():
            bits = expand(module, terms, where)
            if cell in modules:
                child = modules[cell]
                direction = child.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name} {where}: {cell} has no port {pin}")
                if direction == "input":
                    continue
                inner = port_bits(child, pin)
                if len(inner) != len(bits):
                    raise NetlistError(f"{module.name} {where}: {name}.{pin} connects {len(bits)} bits "
                                       f"to a port of {len(inner)}")
                for bit, inner_bit in zip(bits, inner):
                    add(bit, ("child", name, cell, pin, inner_bit, direction))
            else:
                direction = liberty.get(cell, {}).get(pin)
                if direction == "input":
                    continue
                for bit in bits:
                    add(bit, ("cell", name, cell, pin, direction))
    module.drivers = drivers


# ------------------------------------------------------------------------------
# Trace from each gate
# ------------------------------------------------------------------------------

def trace(modules, liberty, top, path, bit, port_name, buffer_pattern):
    """Follow one bit back to its source. Returns (ok, message, buffers, ports)."""
    buffers = 0
    crossings = 0
    for _ in range(100000):
        module = modules[path[-1][0]]
        if module.drivers is None:
            build_drivers(module, modules, liberty)
        if bit[0] == "const":
            return False, f"tied to the constant {bit[1]}", buffers, crossings
        found = module.drivers.get(bit, [])
        net = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
        where = "/".join(step[1] for step in path[1:]) or top
        if not found:
            return False, f"net {net} in {where} has no driver", buffers, crossings
        if len(found) > 1:
            return False, f"net {net} in {where} has {len(found)} drivers", buffers, crossings
        driver = found[0]

        if driver[0] == "port":
            if module.directions[driver[1]] == "inout":
                return False, f"net {net} in {where} comes from the inout port {driver[1]}", buffers, crossings
            if len(path) == 1:
                if driver[1] == port_name:
                    return True, f"from port {port_name}", buffers, crossings
                return False, f"driven from the top port {net}, not {port_name}", buffers, crossings
            child_name, instance = path[-1]
            parent = modules[path[-2][0]]
            _, _, pins, instance_where = parent.by_name[instance]
            if driver[1] not in pins or not pins[driver[1]]:
                return False, f"port {driver[1]} of {where} is not connected", buffers, crossings
            outer = expand(parent, pins[driver[1]], instance_where)
            inner = port_bits(module, driver[1])
            bit = outer[inner.index(bit)]
            path = path[:-1]
            crossings += 1
        elif driver[0] == "assign":
            bit = driver[1]
        elif driver[0] == "child":
            _, instance, cell, pin, inner_bit, direction = driver
            if direction != "output":
                return False, f"net {net} in {where} comes from the inout port {instance}.{pin}", buffers, crossings
            path = path + [(cell, instance)]
            bit = inner_bit
            crossings += 1
        else:
            _, instance, cell, pin, direction = driver
            if direction is None:
                return False, f"net {net} in {where} meets {cell} {instance}.{pin}, a cell of unknown pins", \
                    buffers, crossings
            if not re.fullmatch(buffer_pattern, cell):
                return False, f"driven by {cell} {where}/{instance}.{pin}", buffers, crossings
            inputs = [p for p, d in liberty[cell].items() if d == "input"]
            if len(inputs) != 1 or inputs[0] not in module_pins(module, instance):
                return False, f"buffer {where}/{instance} has no single connected input", buffers, crossings
            pins = module_pins(module, instance)
            bits = expand(module, pins[inputs[0]], module.name)
            if len(bits) != 1:
                return False, f"buffer {where}/{instance} input is {len(bits)} bits wide", buffers, crossings
            bit = bits[0]
            buffers += 1
    return False, "trace did not end (loop)", buffers, crossings


def module_pins(module, instance):
    return module.by_name[instance][2]


def gates(modules, top, gate_cell):
    found = []
    stack = [[(top, None)]]
    while stack:
        path = stack.pop()
        module = modules[path[-1][0]]
        for cell, name, pins, where in module.instances:
            if cell in modules:
                if any(step[0] == cell for step in path):
                    raise NetlistError(f"module {cell} instantiates itself")
                stack.append(path + [(cell, name)])
            elif cell == gate_cell:
                found.append((path, name, pins, where))
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that every clock gate's test enable comes from scan_en.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sora_evr")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--buffers", default=r"sg13g2_buf_\d+")
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as file:
            modules = Parser(file.read()).modules()
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        if arguments.port not in modules[arguments.top].directions:
            raise NetlistError(f"{arguments.top} has no port {arguments.port}")

        liberty_files = arguments.liberty
        if not liberty_files:
            pdk = os.environ.get("PDK_ROOT")
            if not pdk:
                raise NetlistError("PDK_ROOT is not set and no --liberty is given")
            liberty_files = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
            cells = {cell for module in modules.values() for cell, _, _, _ in module.instances}
            for cell in sorted(cells):
                liberty_files += glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib")
        liberty = {}
        for path in liberty_files:
            read_liberty(path, liberty)
        if arguments.gate not in liberty or liberty[arguments.gate].get(arguments.pin) != "input":
            raise NetlistError(f"the Liberty files give no input pin {arguments.pin} of {arguments.gate}")

        found = gates(modules, arguments.top, arguments.gate)
    except (NetlistError, OSError, ValueError) as error:
        print(f"check_gate_test_enable: FAIL, {arguments.netlist}: {error}")
        return 1

    failed = 0
    print(f"{'gate':70} {'buffers':>7} {'ports':>5}  result")
    for path, name, pins, where in sorted(found, key=lambda item: ("/".join(s[1] for s in item[0][1:]), item[1])):
        full = "/".join([step[1] for step in path[1:]] + [name])
        module = modules[path[-1][0]]
        try:
            bits = expand(module, pins.get(arguments.pin, []), where)
            if len(bits) != 1:
                ok, message, buffers, crossings = False, f"{arguments.pin} connects {len(bits)} bits", 0, 0
            else:
                ok, message, buffers, crossings = trace(modules, liberty, arguments.top, path, bits[0],
                                                        arguments.port, arguments.buffers)
        except NetlistError as error:
            ok, message, buffers, crossings = False, str(error), 0, 0
        failed += not ok
        print(f"{full:70} {buffers:>7} {crossings:>5}  {'ok' if ok else 'FAIL'}, {message}")

    print(f"check_gate_test_enable: {len(found)} gates found, {len(found)} checked, {failed} failed")
    if not found:
        print(f"check_gate_test_enable: FAIL, no {arguments.gate} in {arguments.netlist}")
        return 1
    if failed:
        print("check_gate_test_enable: FAIL")
        return 1
    print("check_gate_test_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
