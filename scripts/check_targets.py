# Targets that sign-off does not measure
import json
import os
import re
import sys

import odb

# Targets of the specification
# The utilization tolerance is the floorplan check's, applied here to the routed tile.
SLVT_MAX_PCT = 32.0
GATED_MIN_PCT = 90.0
TILE_UTILIZATION_PCT = (58.0, 4.0)
CHANNEL_MAX_UM = 12.0
TILE_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
TILE_IR_MAX_PCT = 1.0
TOP_IR_MAX_PCT = 2.0
TOTAL_IR_MAX_PCT = 3.0
LATENCY_MAX_CYCLES = 40
CARRY_LOOP_MAX_CYCLES = 4

GROUPS = ("cells", "utilization", "channels", "layers", "ir", "bench")

failures = []


def note(message):
    print(f"check_targets: {message}", flush=True)


def fail(message):
    failures.append(message)
    note(f"FAIL {message}")


def figure(name, value):
    print(f"FIGURE {name} {value:.2f}" if isinstance(value, float) else f"FIGURE {name} {value}", flush=True)


def judge(name, passed, text):
    if passed:
        note(f"PASS {name}: {text}")
    else:
        fail(f"{name}: {text}")


def setting(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        sys.exit(f"check_targets: {name} is not set")
    return value


only = [group for group in (os.environ.get("CHECK_ONLY") or ",".join(GROUPS)).split(",") if group]
for group in only:
    if group not in GROUPS:
        sys.exit(f"check_targets: unknown group {group}, expected one of {' '.join(GROUPS)}")
tile_master = setting("CHECK_TILE_MASTER", "vsr_tile")
tile_count = int(setting("CHECK_TILE_COUNT", "8"))
sram_master = setting("CHECK_SRAM_MASTER", "fakeregfile_128x64")
note(f"checking {' '.join(only)}")

# Load the databases
databases = {}


def load(level):
    if level in databases:
        return databases[level]
    path = setting(f"CHECK_{level.upper()}_ODB")
    if not os.path.exists(path):
        fail(f"missing database {path}")
        databases[level] = None
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    note(f"{level}: {block.getName()} from {path}, {len(block.getInsts())} instances")
    databases[level] = (db, block)
    return databases[level]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


def is_physical(master):
    return master.getType() in PHYSICAL


def is_flop(master):
    return re.match(r"^(ASYNC_)?S?DFF|^SDF", master.getName()) is not None


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]


def is_buffer(inst):
    if is_flop(inst.getMaster()) or inst.getMaster().isBlock():
        return False
    terms = signal_terms(inst)
    inputs = [term for term in terms if term.isInputSignal()]
    outputs = [term for term in terms if term.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def tied(net):
    if net is None:
        return True
    return any(term.isOutputSignal() and term.getInst().getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW")
               for term in net.getITerms())


# Follow a clock net up through buffers and inverters to a clock gate or a port
def clock_source(net, memo):
    path = []
    source = "other"
    for _ in range(64):
        if net is None:
            source = "open"
            break
        if net.getId() in memo:
            source = memo[net.getId()]
            break
        path.append(net.getId())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            source = "port"
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            source = "open"
            break
        cell = drivers[0].getInst()
        if is_clock_gate(cell.getMaster()):
            enable = cell.findITerm("ENA")
            source = "tied gate" if enable is None or tied(enable.getNet()) else "gate"
            break
        if not is_buffer(cell):
            break
        net = [term for term in signal_terms(cell) if term.isInputSignal()][0].getNet()
    for net_id in path:
        memo[net_id] = source
    return source


def census(level):
    loaded = load(level)
    if loaded is None:
        return None
    _, block = loaded
    counts = {"cells": 0, "slvt": 0, "flops": 0, "gated": 0, "tiles": 0}
    sources = {}
    memo = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == tile_master:
            counts["tiles"] += 1
        if master.isBlock() or is_physical(master):
            continue
        counts["cells"] += 1
        if master.getName().endswith("_SL"):
            counts["slvt"] += 1
        if is_flop(master):
            counts["flops"] += 1
            clock = inst.findITerm("CLK")
            source = clock_source(clock.getNet() if clock else None, memo)
            sources[source] = sources.get(source, 0) + 1
            if source == "gate":
                counts["gated"] += 1
    note(f"{level}: {counts['cells']} cells, {counts['slvt']} SLVT, {counts['flops']} flip-flops, "
         f"clock sources {sources}")
    return counts


# Check the Vt mix and clock gating over every copy of the tile
if "cells" in only:
    tile = census("tile")
    top = census("top")
    if tile and top:
        if top["tiles"] != tile_count:
            fail(f"the top holds {top['tiles']} instances of {tile_master}, expected {tile_count}")
        copies = top["tiles"]
        cells = top["cells"] + copies * tile["cells"]
        slvt = top["slvt"] + copies * tile["slvt"]
        flops = top["flops"] + copies * tile["flops"]
        gated = top["gated"] + copies * tile["gated"]
        if not cells or not flops:
            fail("no cells or no flip-flops were found")
        else:
            slvt_pct = 100.0 * slvt / cells
            gated_pct = 100.0 * gated / flops
            figure("tile_slvt_pct", 100.0 * tile["slvt"] / max(tile["cells"], 1))
            figure("top_slvt_pct", 100.0 * top["slvt"] / max(top["cells"], 1))
            figure("slvt_pct", slvt_pct)
            judge("slvt_pct", slvt_pct <= SLVT_MAX_PCT,
                  f"{slvt} of {cells} cells are SLVT, {slvt_pct:.2f}% (at most {SLVT_MAX_PCT}%)")
            figure("tile_gated_flop_pct", 100.0 * tile["gated"] / max(tile["flops"], 1))
            figure("top_gated_flop_pct", 100.0 * top["gated"] / max(top["flops"], 1))
            figure("gated_flop_pct", gated_pct)
            judge("gated_flop_pct", gated_pct >= GATED_MIN_PCT,
                  f"{gated} of {flops} flip-flops are behind a clock gate, {gated_pct:.2f}% (at least {GATED_MIN_PCT}%)")

# Check the tile's utilization: cells, taps and macros over the core, without fill and decap
if "utilization" in only:
    loaded = load("tile")
    if loaded:
        _, block = loaded
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                   if inst.getMaster().getType() != "CORE_SPACER")
        core = block.getCoreArea()
        utilization = 100.0 * area / (core.dx() * core.dy())
        goal, tolerance = TILE_UTILIZATION_PCT
        figure("tile_utilization_pct", utilization)
        judge("tile_utilization_pct", abs(utilization - goal) <= tolerance,
              f"{utilization:.2f}% (target {goal}% within {tolerance})")


# Measure the channels between tiles, and between tiles and the SRAM band
def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


if "channels" in only:
    loaded = load("top")
    if loaded:
        _, block = loaded
        tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == tile_master]
        srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
        note(f"{len(tiles)} tiles and {len(srams)} SRAMs")
        channels = []
        for tile in tiles:
            box = tile.getBBox()
            east = [(other.getBBox().xMin() - box.xMax(), other) for other in tiles
                    if other is not tile and other.getBBox().xMin() >= box.xMax()
                    and overlap(box.yMin(), box.yMax(), other.getBBox().yMin(), other.getBBox().yMax()) > 0]
            south = [(box.yMin() - other.getBBox().yMax(), other) for other in tiles + srams
                     if other is not tile and other.getBBox().yMax() <= box.yMin()
                     and overlap(box.xMin(), box.xMax(), other.getBBox().xMin(), other.getBBox().xMax()) > 0]
            for side, found in (("east", east), ("south", south)):
                if found:
                    gap, other = min(found, key=lambda item: item[0])
                    channels.append((microns(block, gap), plain(tile.getName()), side, plain(other.getName())))
        for width, name, side, other in channels:
            note(f"channel {width:.3f} um {side} of {name}, to {other}")
        if len(tiles) != tile_count or not channels:
            fail(f"found {len(tiles)} tiles and {len(channels)} channels")
        else:
            widest = max(channels)
            figure("channel_max_um", widest[0])
            judge("channel_max_um", widest[0] <= CHANNEL_MAX_UM + 1e-6,
                  f"widest {widest[0]:.3f} um, {widest[2]} of {widest[1]} (at most {CHANNEL_MAX_UM} um)")


# Find the highest layer of signal wires, port pins and supply wires
def top_layers(block):
    signal = None
    supply = None
    wired = 0

    def higher(current, layer):
        if layer is None or layer.getType() != "ROUTING":
            return current
        if current is None or layer.getRoutingLevel() > current.getRoutingLevel():
            return layer
        return current

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        supply = higher(supply, via.getTopLayer())
                    else:
                        supply = higher(supply, box.getTechLayer())
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    signal = higher(signal, box.getTechLayer())
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                signal = higher(signal, decoder.getLayer())
            elif operation == odb.dbWireDecoder.TECH_VIA:
                signal = higher(signal, decoder.getTechVia().getTopLayer())
            elif operation == odb.dbWireDecoder.VIA:
                signal = higher(signal, decoder.getVia().getTopLayer())
    return signal, supply, wired


def level_of(db, name):
    return db.getTech().findLayer(name).getRoutingLevel()


if "layers" in only:
    for level, signal_limit, supply_limit, supply_exact in (
            ("tile", TILE_TOP_LAYER, TILE_TOP_LAYER, False),
            ("top", TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYER, True)):
        loaded = load(level)
        if loaded is None:
            continue
        db, block = loaded
        signal, supply, wired = top_layers(block)
        note(f"{level}: {wired} routed signal nets")
        if not wired or signal is None:
            fail(f"{level}: the database has no routed signal wires")
            continue
        if supply is None:
            fail(f"{level}: the database has no supply wires")
            continue
        figure(f"{level}_signal_top_layer", signal.getRoutingLevel())
        figure(f"{level}_supply_top_layer", supply.getRoutingLevel())
        judge(f"{level}_signal_top_layer", signal.getRoutingLevel() <= level_of(db, signal_limit),
              f"signal wires and pins reach {signal.getName()} (at most {signal_limit})")
        if supply_exact:
            judge(f"{level}_supply_top_layer", supply.getRoutingLevel() == level_of(db, supply_limit),
                  f"supply wires reach {supply.getName()} (the grid ends on {supply_limit})")
        else:
            judge(f"{level}_supply_top_layer", supply.getRoutingLevel() <= level_of(db, supply_limit),
                  f"supply wires reach {supply.getName()} (at most {supply_limit})")

# Share the IR-drop limit between the levels, whose drops add
if "ir" in only:
    drops = {}
    for level in ("tile", "top"):
        path = setting(f"CHECK_{level.upper()}_REPORT")
        try:
            with open(path) as report:
                drops[level] = float(json.load(report)["figures"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{level}: no ir_drop_pct in {path} ({type(error).__name__}: {error})")
            continue
        figure(f"{level}_ir_drop_pct", drops[level])
    if "tile" in drops:
        judge("tile_ir_drop_pct", drops["tile"] <= TILE_IR_MAX_PCT,
              f"{drops['tile']:.3f}% (at most {TILE_IR_MAX_PCT}%)")
    if "top" in drops:
        judge("top_ir_drop_pct", drops["top"] <= TOP_IR_MAX_PCT,
              f"{drops['top']:.3f}% (at most {TOP_IR_MAX_PCT}%)")
    if len(drops) == 2:
        total = drops["tile"] + drops["top"]
        figure("ir_drop_pct", total)
        judge("ir_drop_pct", total <= TOTAL_IR_MAX_PCT, f"{total:.3f}% in all (at most {TOTAL_IR_MAX_PCT}%)")

# Read latency and carry loop from the bench's lone-command run
# A lone scan issues one chunk a carry loop, so its spacing of result beats is the loop's length.
if "bench" in only:
    path = setting("CHECK_BENCH_LOG")
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        text = None
        fail(f"cannot read the bench log {path} ({error})")
    if text is not None:
        passed = re.search(r"^BENCH PASS$", text, re.MULTILINE) and not re.search(r"BENCH FAIL", text)
        judge("bench_run", bool(passed), f"{path} {'passed' if passed else 'did not pass'}")
        for name, key, limit in (("latency_cycles", "latency_cycles", LATENCY_MAX_CYCLES),
                                 ("carry_loop_cycles", "lone_cycles_per_chunk", CARRY_LOOP_MAX_CYCLES)):
            found = re.findall(rf"^FIGURE {key} (\S+)$", text, re.MULTILINE)
            if not found:
                fail(f"{name}: no FIGURE {key} in {path}")
                continue
            value = max(float(item) for item in found)
            figure(name, value)
            judge(name, value <= limit, f"{value:.2f} cycles (at most {limit})")

# Verdict
if failures:
    note(f"{len(failures)} failed")
    sys.exit(1)
note("every target met")
