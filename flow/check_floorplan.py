#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed floorplan and scan chains against their targets
# ==============================================================================

import json
import re
import sys

DIE_UM          = (3672.00, 941.22)
CORE_UM         = (12.00, 15.12, 3660.00, 926.10)
START_PCT       = (52.5, 55.0)
PLACED_MAX_PCT  = 60.0
ASPECT          = 4.0
HALO_UM         = 10.0
GAP_UM          = 30.0
SPINE_UM        = 10.0
PIN_GAP_UM      = 40.0
CHAINS          = 16
MAX_FLOPS       = 600
ROUTING_LAYERS  = ("Metal2", "Metal5")
PIN_LAYERS      = {"Metal2", "Metal3", "Metal4", "Metal5"}
TOLERANCE_UM    = 0.01

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL: {message}")


def index_of(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE_UM and outer[1] <= inner[1] + TOLERANCE_UM
            and outer[2] >= inner[2] - TOLERANCE_UM and outer[3] >= inner[3] - TOLERANCE_UM)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_pin_order(path):
    order = {}
    pattern = re.compile(r"^(\w+)(?:\[(\d+):(\d+)\])?\s+(west|east|north|south)\s+(\w+)"
                         r"\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s*$")
    with open(path) as file:
        for line in file:
            if re.match(r"^\s*(#|$)", line):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"check_floorplan: cannot read '{line.rstrip()}' in {path}")
            base, first, last, edge, layer, position, pitch = match.groups()
            position = float(position)
            pitch = float(pitch or 0.0)
            if first is None:
                names = [base]
            else:
                names = [f"{base}[{bit}]" for bit in range(int(first), int(last) + 1)]
            for name in names:
                order[name] = (edge, layer, position)
                position += pitch
    return order


if len(sys.argv) < 4:
    sys.exit("usage: check_floorplan.py FACTS.json PIN_ORDER SETTINGS.mk...")
with open(sys.argv[1]) as file:
    facts = json.load(file)
pin_order = read_pin_order(sys.argv[2])
settings = {}
for path in sys.argv[3:]:
    settings.update(read_settings(path))

die = facts["die"]
core = facts["core"]
core_width = core[2] - core[0]
core_height = core[3] - core[1]
core_middle = (core[1] + core[3]) / 2

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Placement adds port and repair buffers and merges tie cells, so the placed
# figure is only held below a ceiling that leaves room for the clock tree and
# later repair.
check(all(abs(a - b) < TOLERANCE_UM for a, b in zip(die, (0.0, 0.0) + DIE_UM)),
      f"die {die} is not the fixed outline 0 0 {DIE_UM[0]} {DIE_UM[1]}")
check(all(abs(a - b) < TOLERANCE_UM for a, b in zip(core, CORE_UM)),
      f"core {core} is not the fixed core {CORE_UM}")
# The outline was sized for 53 % at the RTL freeze (53.1 %) and is fixed
# since, so the floorplan's figure follows the netlist: 53.7 % with the
# register-level gates of release 2.0. It is held to a band that keeps the
# core from being oversized and leaves placement under its ceiling.
start = facts.get("floorplan_utilization_pct")
check(start is not None and START_PCT[0] <= start <= START_PCT[1],
      f"floorplan utilization {start}% is not within {START_PCT[0]}% to {START_PCT[1]}%")
check(facts["utilization_pct"] <= PLACED_MAX_PCT,
      f"placed utilization {facts['utilization_pct']:.1f}% is over {PLACED_MAX_PCT}%")
check(abs(core_width / core_height - ASPECT) < 0.02 * ASPECT,
      f"core {core_width:.1f} x {core_height:.1f} um is not {ASPECT:.0f}:1")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

macros = {macro["name"]: macro for macro in facts["macros"]}
queues = {}
for name, macro in macros.items():
    match = re.match(r"gen_channel\\?\[(\d+)\\?\]\.u_channel/u_queue_ram/u_macro$", name)
    if match:
        queues[int(match.group(1))] = macro
check(sorted(queues) == list(range(8)), f"queue SRAMs found for channels {sorted(queues)}")
check("u_lookup/u_map_ram/u_macro" in macros, "map SRAM missing")
check("u_lookup/u_action_ram/u_macro" in macros, "action-list SRAM missing")

column_x = {}
for channel, macro in sorted(queues.items()):
    box = macro["box"]
    column = channel // 2
    if channel % 2 == 0:
        check(macro["orient"] == "R0", f"channel {channel} SRAM is {macro['orient']}, not R0")
        check(abs(box[3] - core[3]) < TOLERANCE_UM, f"channel {channel} SRAM is not flush north")
    else:
        check(macro["orient"] == "MX", f"channel {channel} SRAM is {macro['orient']}, not MX")
        check(abs(box[1] - core[1]) < TOLERANCE_UM, f"channel {channel} SRAM is not flush south")
    if column in column_x:
        check(abs(column_x[column] - box[0]) < TOLERANCE_UM,
              f"channel {channel} SRAM is not in column {column}")
    column_x[column] = box[0]

if len(column_x) == 4:
    width = queues[0]["box"][2] - queues[0]["box"][0]
    check(abs(column_x[3] + width - core[2]) < TOLERANCE_UM, "queue SRAM rows are not flush east")
    for column in range(1, 4):
        gap = column_x[column] - column_x[column - 1] - width
        check(abs(gap - GAP_UM) < TOLERANCE_UM,
              f"gap west of column {column} is {gap:.2f} um, not {GAP_UM}")

west_region_x1 = column_x.get(0, core[2])
map_box = None
if "u_lookup/u_map_ram/u_macro" in macros:
    map_box = macros["u_lookup/u_map_ram/u_macro"]["box"]
    check(map_box[2] <= west_region_x1 - GAP_UM + TOLERANCE_UM, "map SRAM is not in the west region")
    check(abs(map_box[1] - core[1]) < TOLERANCE_UM, "map SRAM is not flush south")
    check(macros["u_lookup/u_map_ram/u_macro"]["orient"] == "MX", "map SRAM pins do not face north")
action_box = None
if "u_lookup/u_action_ram/u_macro" in macros:
    action = macros["u_lookup/u_action_ram/u_macro"]
    action_box = action["box"]
    check(abs(action_box[0] - core[0]) < TOLERANCE_UM, "action-list SRAM is not flush west")
    check(action_box[1] > core_middle + SPINE_UM, "action-list SRAM is not north of the spine")
    if 0 in queues:
        check(queues[0]["box"][1] - action_box[3] >= PIN_GAP_UM - TOLERANCE_UM,
              f"action-list SRAM leaves the channel 0 SRAM's pins less than {PIN_GAP_UM} um")
    check(action["orient"] == "R0", "action-list SRAM pins do not face south")

# The lookup keeps between the pin edges of the two table SRAMs
region = facts.get("lookup_region")
check(region is not None, "no lookup region")
if region is not None and map_box is not None and action_box is not None:
    check(region[1] >= map_box[3] and region[3] <= action_box[1] and region[2] <= west_region_x1,
          "lookup region is not between the table SRAMs' pin edges")
check(facts.get("lookup_cells_outside") == 0,
      f"{facts.get('lookup_cells_outside')} lookup cells outside the lookup region")

# ------------------------------------------------------------------------------
# Keep-outs and channels
# ------------------------------------------------------------------------------

hard = [blockage["box"] for blockage in facts["blockages"] if not blockage["soft"]]
soft = [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]
for name, macro in macros.items():
    box = macro["box"]
    keepout = [max(box[0] - HALO_UM, core[0]), max(box[1] - HALO_UM, core[1]),
               min(box[2] + HALO_UM, core[2]), min(box[3] + HALO_UM, core[3])]
    check(any(covers(blockage, keepout) for blockage in hard), f"{name} has no {HALO_UM} um keep-out")
check(facts["cells_in_keepouts"] == 0, f"{facts['cells_in_keepouts']} cells inside macro keep-outs")

for column in range(1, 4):
    if column in column_x and column - 1 in column_x:
        for channel in (2 * column, 2 * column + 1):
            box = queues[channel]["box"]
            gap = [box[0] - GAP_UM, box[1], box[0], box[3]]
            check(any(covers(blockage, gap) for blockage in soft),
                  f"gap west of channel {channel} SRAM has no soft blockage")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

sides = {}
positions = {}
for pin in facts["pins"]:
    box = pin["box"]
    check(pin["layer"] in PIN_LAYERS, f"pin {pin['name']} is on {pin['layer']}")
    if abs(box[0] - die[0]) < TOLERANCE_UM:
        side, position = "west", (box[1] + box[3]) / 2
    elif abs(box[2] - die[2]) < TOLERANCE_UM:
        side, position = "east", (box[1] + box[3]) / 2
    elif abs(box[1] - die[1]) < TOLERANCE_UM:
        side, position = "south", (box[0] + box[2]) / 2
    elif abs(box[3] - die[3]) < TOLERANCE_UM:
        side, position = "north", (box[0] + box[2]) / 2
    else:
        side, position = "inside", None
    sides[pin["name"]] = side
    positions[pin["name"]] = position

for name, side in sorted(sides.items()):
    if re.match(r"(link_|scan_)|rx_clk$|ev_clk$|\w+_rst_n$", name):
        check(side == "west", f"{name} is on the {side} edge, not west")
    elif name.startswith("pulse_out"):
        check(side == "north", f"{name} is on the {side} edge, not north")
    elif name.startswith("reg_"):
        check(side == "south", f"{name} is on the {side} edge, not south")
        if side == "south" and map_box is not None:
            check(positions[name] < map_box[0], f"{name} is not west of the map SRAM")
    else:
        check(False, f"{name} belongs to no edge")

# Every pin where the pin order puts it
layers_of = {pin["name"]: pin["layer"] for pin in facts["pins"]}
for name in sorted(set(sides) | set(pin_order)):
    if name not in pin_order:
        check(False, f"{name} is not in the pin order")
    elif name not in sides:
        check(False, f"{name} of the pin order is not a port")
    else:
        edge, layer, position = pin_order[name]
        check(sides[name] == edge and layers_of[name] == layer
              and abs(positions[name] - position) < TOLERANCE_UM,
              f"{name} is at {sides[name]} {positions[name]} on {layers_of[name]}, "
              f"not at {edge} {position:.2f} on {layer} as the pin order has it")

if sides.get("ev_clk") == "west":
    check(abs(positions["ev_clk"] - core_middle) < SPINE_UM, "ev_clk is not at the spine height")

pulses = sorted((name for name in sides if name.startswith("pulse_out")), key=index_of)
check(len(pulses) == 8, f"{len(pulses)} pulse outputs found")
order = [positions[name] for name in pulses if sides[name] == "north"]
check(order == sorted(order) and len(order) == 8, "pulse_out is not in channel order west to east")
if len(column_x) == 4:
    width = queues[0]["box"][2] - queues[0]["box"][0]
    for name in pulses:
        column = index_of(name) // 2
        west = column_x[column - 1] + width if column else column_x[0] - GAP_UM
        check(west <= positions[name] <= column_x[column],
              f"{name} is not in the gap west of column {column}")

check(facts["supply_pin_layers"] == ["TopMetal1"],
      f"supply pins are on {facts['supply_pin_layers']}, not TopMetal1 alone")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

chains = facts["chains"]
check(len(chains) == CHAINS, f"{len(chains)} scan chains, {CHAINS} expected")
for chain in chains:
    number = chain["chain"]
    expected = "ev_clk" if number < 14 else ("rx_clk" if number == 14 else "reg_clk")
    check(0 < chain["flops"] <= MAX_FLOPS, f"chain {number} holds {chain['flops']} flops")
    check(chain["clocks"] == [expected], f"chain {number} runs on {chain['clocks']}, not {expected}")
    check("first_stage" not in chain["last"], f"chain {number} ends on a synchronizer's first stage")
    check(chain["ends_at_port"], f"chain {number} does not reach scan_out[{number}]")
total = sum(chain["flops"] for chain in chains)
check(total == facts["scan_flops"], f"chains hold {total} of {facts['scan_flops']} scan flops")

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
check(layers == ROUTING_LAYERS, f"routing layers are {layers[0]} to {layers[1]}")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: passed")
