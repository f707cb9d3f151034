#!/usr/bin/env python3
# ==============================================================================
# cone.py
# Changed register cones between two synthesized netlists
# ==============================================================================

import argparse
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_s?lgcp|sg13g2_dl[hl]|RM_IHPSG13_)")
BUFFER     = re.compile(r"^sg13g2_buf_\d+$")
TIE        = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, table):
        with open(path) as handle:
            module = json.load(handle)["modules"]["sora_evr"]
        self.cells = {name: cell for name, cell in module["cells"].items()
                      if not cell["type"].startswith("$")}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                bit_name = f"{name}[{index}]" if width > 1 else name
                if port["direction"] == "input":
                    self.inputs[bit] = bit_name
                else:
                    self.outputs[bit_name] = bit
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.memo = {}
        self.table = table

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if SEQUENTIAL.match(cell_type):
            return "register"
        if cell_type in TIE:
            return "tie"
        if BUFFER.match(cell_type):
            return "buffer"
        return "gate"

    def input_pins(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    # A leaf is a constant, an input port or a register output; buffers are
    # looked through, since the floorplan removes them from the layout too.
    def leaf(self, bit):
        if bit in ("0", "1"):
            return ("constant", bit)
        if bit in ("x", "z"):
            return ("constant", "0")
        if bit in self.inputs:
            return ("port", self.inputs[bit])
        if bit not in self.driver:
            sys.exit(f"cone: bit {bit} has no driver")
        name, pin = self.driver[bit]
        kind = self.kind(name)
        if kind == "register":
            return ("register", name, pin)
        if kind == "tie":
            return ("constant", TIE[self.cells[name]["type"]])
        if kind == "buffer":
            return self.leaf(self.cells[name]["connections"]["A"][0])
        return None

    def source(self, bit):
        while True:
            leaf = self.leaf(bit)
            if leaf is not None:
                return bit, leaf
            name, _ = self.driver[bit]
            if self.kind(name) != "buffer":
                return bit, None
            bit = self.cells[name]["connections"]["A"][0]

    # Structural signature of the logic that drives a bit, with leaves by name
    def signature(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source, leaf = self.source(top)
            if leaf is not None:
                self.memo[top] = self.intern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[source]
            cell = self.cells[name]
            inputs = [cell["connections"][p][0] for p in self.input_pins(name)]
            waiting = [b for b in inputs if b not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = ("gate", cell["type"], pin, tuple(self.memo[b] for b in inputs))
            self.memo[top] = self.intern(key)
            stack.pop()
        return self.memo[bit]

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def endpoints(self):
        for name, cell in self.cells.items():
            if self.kind(name) != "register":
                continue
            for pin in self.input_pins(name):
                if pin not in CLOCK_PINS:
                    yield (name, pin), cell["connections"][pin][0]
        for name, bit in self.outputs.items():
            yield ("port", name), bit


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("released", help="flattened JSON netlist of the released RTL")
parser.add_argument("patched", help="flattened JSON netlist of the patched RTL")
parser.add_argument("--liberty", required=True, help="cell functions")
parser.add_argument("--patch", required=True, nargs="+", help="RTL patches, for the files they change")
parser.add_argument("--out", required=True, help="cone file for the layout edit")
arguments = parser.parse_args()

sys.setrecursionlimit(100000)
# One table for both netlists, so that equal logic gets equal numbers
table = {}
released = Netlist(arguments.released, table)
patched = Netlist(arguments.patched, table)

old_ends = dict(released.endpoints())
new_ends = dict(patched.endpoints())
only_old = sorted(str(e) for e in set(old_ends) - set(new_ends))
only_new = sorted(str(e) for e in set(new_ends) - set(old_ends))
if only_old or only_new:
    for end in only_old:
        print(f"cone: endpoint only in the released netlist: {end}")
    for end in only_new:
        print(f"cone: endpoint only in the patched netlist: {end}")
    sys.exit("cone: the patch adds or removes registers, which this edit does not place")

# Only registers written in the patched files can change. Synthesis of the
# other modules differs in structure alone (yosys numbers its objects
# differently), and their logic stays as released.
patched_files = set()
for path in arguments.patch:
    with open(path) as handle:
        patched_files.update(re.findall(r"^\+\+\+ b/\S*?([^/\s]+\.sv)", handle.read(), re.M))
if not patched_files:
    sys.exit("cone: the patches change no .sv file")


def in_scope(end):
    if end[0] == "port":
        return True
    source = patched.cells[end[0]]["attributes"].get("src", "")
    return any(re.search(rf"(^|/){re.escape(name)}:", part) for part in source.split("|") for name in patched_files)


scope = [end for end in sorted(new_ends) if in_scope(end)]
differ = [end for end in scope if released.signature(old_ends[end]) != patched.signature(new_ends[end])]
print(f"cone: {len(new_ends)} endpoints, {len(scope)} written in {', '.join(sorted(patched_files))}, "
      f"{len(differ)} of them differ in structure")

# Cell functions from Liberty
functions = {}
with open(arguments.liberty) as handle:
    liberty = handle.read()
for block in re.split(r"\n\s*cell\s*\(", liberty)[1:]:
    cell_name = block.split(")")[0].strip().strip('"')
    for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*"?output"?\s*;\s*'
                             r'function\s*:\s*"([^"]*)"', block):
        expression = match.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
        functions[(cell_name, match.group(1))] = compile(expression, cell_name, "eval")


def evaluate(netlist, bit, values, mask, memo):
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        source, leaf = netlist.source(top)
        if leaf is not None:
            if leaf[0] == "constant":
                memo[top] = mask if leaf[1] == "1" else 0
            else:
                memo[top] = values(leaf)
            stack.pop()
            continue
        name, pin = netlist.driver[source]
        cell = netlist.cells[name]
        inputs = {p: cell["connections"][p][0] for p in netlist.input_pins(name)}
        waiting = [b for b in inputs.values() if b not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        key = (cell["type"], pin)
        if key not in functions:
            sys.exit(f"cone: no Liberty function for {key}")
        memo[top] = eval(functions[key], {}, {p: memo[b] for p, b in inputs.items()}) & mask
        stack.pop()
    return memo[bit]


def leaves_of(netlist, bit):
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        source, leaf = netlist.source(top)
        if leaf is not None:
            if leaf[0] != "constant":
                found.add(leaf)
            continue
        name, _ = netlist.driver[source]
        cell = netlist.cells[name]
        stack.extend(cell["connections"][p][0] for p in netlist.input_pins(name))
    return found


# Random patterns first, the same for both netlists; cones of up to 20 leaves
# are then compared over every input combination.
generator = random.Random(1)
patterns = 4096
random_mask = (1 << patterns) - 1
random_values = {}


def random_value(leaf):
    if leaf not in random_values:
        random_values[leaf] = generator.getrandbits(patterns)
    return random_values[leaf]


old_memo = {}
new_memo = {}
changed = []
proved = 0
simulated = 0
for end in differ:
    old_value = evaluate(released, old_ends[end], random_value, random_mask, old_memo)
    new_value = evaluate(patched, new_ends[end], random_value, random_mask, new_memo)
    if old_value != new_value:
        changed.append(end)
        continue
    leaves = sorted(leaves_of(released, old_ends[end]) | leaves_of(patched, new_ends[end]))
    if len(leaves) > 20:
        simulated += 1
        continue
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    table = {}
    for index, leaf in enumerate(leaves):
        value = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < size:
            value |= value << length
            length *= 2
        table[leaf] = value & mask
    if evaluate(released, old_ends[end], table.get, mask, {}) != \
            evaluate(patched, new_ends[end], table.get, mask, {}):
        changed.append(end)
    else:
        proved += 1
print(f"cone: of those, {len(changed)} changed in function, {proved} equal over every input, "
      f"{simulated} equal on {patterns} random patterns (over 20 leaves)")

ports = [end for end in changed if end[0] == "port"]
if ports:
    sys.exit(f"cone: output ports with changed logic, not handled: {ports}")
print(f"cone: {len(new_ends)} endpoints compared, {len(changed)} changed")
for name, pin in changed:
    print(f"cone: changed {name}/{pin}")

# ------------------------------------------------------------------------------
# Cone of the changed endpoints in the patched netlist
# ------------------------------------------------------------------------------

# Logic that the released netlist already has, with equal structure down to
# the same leaves, is not copied: its released gate's output becomes a leaf.
# Without this the copy of the scan-mode inverter and the reset gate behind
# it put new pins on the scan_mode port's net, which carries the clock
# multiplexers' selects.
released_logic = {}
for name in sorted(released.cells):
    if released.kind(name) != "gate":
        continue
    cell = released.cells[name]
    for pin in sorted(cell["connections"]):
        if cell["port_directions"].get(pin) == "output":
            released_logic.setdefault(released.signature(cell["connections"][pin][0]), (name, pin))

gates = {}
nets = {}
leaves = {}
reused = set()


def net_of(bit):
    source, leaf = patched.source(bit)
    if leaf is None and patched.signature(source) in released_logic:
        name, pin = released_logic[patched.signature(source)]
        leaf = ("gate", name, pin)
        reused.add(name)
    if leaf is not None:
        leaves.setdefault(leaf, f"eco1_leaf_{len(leaves)}")
        return leaves[leaf]
    if source not in nets:
        nets[source] = f"eco1_net_{len(nets)}"
        name, _ = patched.driver[source]
        if name not in gates:
            gates[name] = None
            cell = patched.cells[name]
            gates[name] = [(pin, net_of(cell["connections"][pin][0]))
                           for pin in sorted(cell["connections"])]
    return nets[source]


outputs = [(name, pin, net_of(new_ends[(name, pin)])) for name, pin in changed]

# Output nets of each copied gate, so that every pin has its net
for name in list(gates):
    cell = patched.cells[name]
    connections = []
    for pin in sorted(cell["connections"]):
        bit = cell["connections"][pin][0]
        if cell["port_directions"][pin] == "output":
            nets.setdefault(bit, f"eco1_net_{len(nets)}")
            connections.append((pin, nets[bit]))
        else:
            connections.append((pin, net_of(bit)))
    gates[name] = connections

with open(arguments.out, "w") as handle:
    handle.write("# Generated by eco/eco1/cone.py from the released and patched netlists\n")
    for leaf, net in sorted(leaves.items(), key=lambda item: item[1]):
        handle.write("\t".join(["leaf", net, *leaf]) + "\n")
    for index, (name, connections) in enumerate(sorted(gates.items())):
        pins = " ".join(f"{pin}={net}" for pin, net in connections)
        handle.write("\t".join(["gate", f"eco1_cell_{index}", patched.cells[name]["type"], name, pins]) + "\n")
    for name, pin, net in outputs:
        handle.write("\t".join(["endpoint", name, pin, net]) + "\n")
for name in sorted(reused):
    print(f"cone: released gate {name} kept as a leaf")
print(f"cone: {len(gates)} gates, {len(nets)} nets, {len(leaves)} leaves ({len(reused)} of them released gates), "
      f"{len(outputs)} endpoints")
