# Floorplan and scan targets on a placed database
import os
import re
import sys

import odb

# Targets of each level
TARGETS = {
    "tile": {
        "utilization": (0.58, 0.04),
        "max_height_um": 104.0,
        "max_routing_layer": "M6",
        "pin_layers": {"M4", "M5"},
        "macro_orients": {"R0", "MY"},
        "max_chain_flops": 1000,
        "sides": [
            ("south", r"^(in|out)_"),
            ("north", r"^(clk|rst|hold|scan_.*|carry_.*)$"),
            ("east", r"^tree_(d[124]|prefix)_"),
            ("west", r"^tree_(total|k[123])_"),
        ],
        "facing": [("tree_total_", "tree_d1_"), ("tree_k3_", "tree_prefix_")],
    },
}

failures = []


def fail(message):
    failures.append(message)
    print(f"check: FAIL {message}")


def note(message):
    print(f"check: {message}")


level = os.environ.get("CHECK_LEVEL", "tile")
if level not in TARGETS:
    sys.exit(f"check: unknown level {level}")
target = TARGETS[level]
config_paths = os.environ["CHECK_CONFIG"].split()
odb_path = os.environ["CHECK_ODB"]
note(f"level {level}, settings {' '.join(config_paths)}, database {odb_path}")

# Read the flow settings as written in the configuration
settings = {}
for config_path in config_paths:
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)


def setting(name):
    if name not in settings:
        fail(f"setting {name} is missing from {' '.join(config_paths)}")
        return ""
    return settings[name]


# Check routing layers and scan settings
for name in ("IO_PLACER_H", "IO_PLACER_V"):
    if setting(name) not in target["pin_layers"]:
        fail(f"{name} is {setting(name)}, not one of {sorted(target['pin_layers'])}")
if setting("SCAN_MAX_FLOPS") and int(setting("SCAN_MAX_FLOPS")) > target["max_chain_flops"]:
    fail(f"SCAN_MAX_FLOPS is {setting('SCAN_MAX_FLOPS')}, above {target['max_chain_flops']}")
utilization_setting = setting("TILE_UTILIZATION")
if utilization_setting and abs(float(utilization_setting) - target["utilization"][0]) > 1e-6:
    fail(f"TILE_UTILIZATION is {utilization_setting}, not {target['utilization'][0]}")
note("settings read")

# Load the database
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
top_layer = tech.findLayer(target["max_routing_layer"]).getRoutingLevel()

# The flow's top routing layer lies at or below the level's top layer
flow_layer = tech.findLayer(setting("MAX_ROUTING_LAYER"))
if flow_layer is None or flow_layer.getType() != "ROUTING":
    fail(f"MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')!r} is not a routing layer")
elif flow_layer.getRoutingLevel() > top_layer:
    fail(f"MAX_ROUTING_LAYER is {setting('MAX_ROUTING_LAYER')}, above {target['max_routing_layer']}")
else:
    note(f"MAX_ROUTING_LAYER is {setting('MAX_ROUTING_LAYER')}, at most {target['max_routing_layer']}")


def microns(value):
    return value / dbu


# Check the outline
height = microns(die.dy())
note(f"die {microns(die.dx()):.3f} x {height:.3f} um")
if height > target["max_height_um"]:
    fail(f"die height {height:.3f} um is above {target['max_height_um']} um")

# Check utilization and keep-outs: every cell inside the core, every macro upright or mirrored
cell_area = 0
outside = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    cell_area += master.getWidth() * master.getHeight()
    if not inst.isPlaced():
        unplaced += 1
        continue
    if master.isBlock():
        orient = inst.getOrient()
        if orient not in target["macro_orients"]:
            fail(f"macro {inst.getName()} has orientation {orient}")
    # Judge the centre: global placement leaves cells overhanging the core by a few nm
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
        outside += 1
if unplaced:
    fail(f"{unplaced} instances are not placed")
if outside:
    fail(f"{outside} instances lie in the keep-out between core and die edge")
utilization = cell_area / (core.dx() * core.dy())
goal, tolerance = target["utilization"]
note(f"utilization {utilization:.3f} (target {goal} within {tolerance})")
if abs(utilization - goal) > tolerance:
    fail(f"utilization {utilization:.3f} is not within {tolerance} of {goal}")


# Check pin sides, layers and facing pairs
def pin_side(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


centres = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"port {name} has no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            side = pin_side(box)
            centres[name] = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if layer not in target["pin_layers"]:
                fail(f"port {name} is on {layer}")
            expected = [edge for edge, pattern in target["sides"] if re.match(pattern, name)]
            if not expected:
                fail(f"port {name} has no planned side")
            elif side != expected[0]:
                fail(f"port {name} is on the {side} edge, planned {expected[0]}")
note(f"{len(centres)} signal ports checked for side and layer")
pairs = 0
for output, input_prefix in target["facing"]:
    for name, (x, y) in centres.items():
        if name.startswith(output):
            partner = input_prefix + name[len(output):]
            pairs += 1
            if partner not in centres:
                fail(f"port {partner} facing {name} is missing")
            elif centres[partner][1] != y:
                fail(f"port {partner} is not level with {name}")
note(f"{pairs} facing pairs checked")

# Check that nothing lies above the top routing layer
high = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_layer:
                high += 1
if high:
    fail(f"{high} supply shapes lie above {target['max_routing_layer']}")
note(f"no shape above {target['max_routing_layer']}" if not high else "layers checked")


# Trace scan chains through buffers from each scan_in port to its scan_out port
def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def is_buffer(inst):
    if is_flop(inst):
        return False
    terms = [t for t in inst.getITerms() if t.getSigType() not in ("POWER", "GROUND")]
    inputs = [t for t in terms if t.isInputSignal()]
    outputs = [t for t in terms if t.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_successors(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_flop(inst):
                found.append(("flop", inst))
            elif iterm.isInputSignal() and is_buffer(inst):
                pending.append(output_net(inst))
    return found


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            iterm = cell.findITerm("CLK")
        elif is_buffer(cell):
            iterm = [t for t in cell.getITerms() if t.isInputSignal()][0]
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if is_flop(inst)]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
if plain:
    fail(f"{len(plain)} flip-flops have no scan input")
chained = set()
chains = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
note(f"{len(flops)} flip-flops, {chains} chains")
if not chains:
    fail("the design has no scan_in port")
for chain in range(chains):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{chain}] is missing or unconnected")
        continue
    members = []
    domains = set()
    successors = scan_successors(port.getNet())
    ended = None
    while successors:
        if len(successors) != 1:
            fail(f"chain {chain} forks after {len(members)} flip-flops")
            break
        kind, item = successors[0]
        if kind == "port":
            ended = item
            break
        if item.getId() in chained:
            fail(f"chain {chain} meets {item.getName()} twice")
            break
        chained.add(item.getId())
        members.append(item)
        domains.add(clock_root(item))
        successors = scan_successors(item.findITerm("QN").getNet())
    if ended != f"scan_out[{chain}]":
        fail(f"chain {chain} ends at {ended}, not scan_out[{chain}]")
    if len(members) > target["max_chain_flops"]:
        fail(f"chain {chain} holds {len(members)} flip-flops")
    if len(domains) != 1 or None in domains:
        fail(f"chain {chain} spans clock roots {sorted(str(d) for d in domains)}")
    note(f"chain {chain}: {len(members)} flip-flops, clock {sorted(str(d) for d in domains)}")
missing = len(flops) - len(chained)
if missing:
    fail(f"{missing} flip-flops are on no chain")

# Verdict
if failures:
    print(f"check: {len(failures)} failed")
    sys.exit(1)
print("check: floorplan and scan targets met")
