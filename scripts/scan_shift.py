#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import pathlib
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_netlist as netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")


class Broken(Exception):
    pass


class Chain:
    def __init__(self):
        self.length = 0
        self.parity = 0
        self.roots = set()
        self.end = None
        self.error = None


class Level:
    """Connectivity of one module, with its chains traced."""

    def __init__(self, module, modules, cells, enable):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.enable = enable
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = []
        self.chains = {}
        self.children = {}

        # Index drivers and loads
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for left, right in module.assigns:
            self.loads[right].append(("assign", left))
            self.driver[left] = ("assign", right)
        for index, (master, name, pins) in enumerate(module.instances):
            bits = {}
            for pin, nets in pins.items():
                if master in modules:
                    child = modules[master]
                    pin_bits = child.bits(pin)
                    direction = child.ports.get(pin)
                elif master in cells:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{k}]" for k in range(len(nets) - 1, -1, -1)]
                    direction = cells[master].get(pin)
                else:
                    raise Broken(f"no model or module for {master} ({name})")
                if len(pin_bits) != len(nets):
                    raise Broken(f"{name}.{pin} has {len(nets)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    bits[pin_bit] = net
                    if netlist.is_constant(net):
                        continue
                    if direction == "output":
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pins.append(bits)

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def output_of(self, index):
        outputs = [pin for pin in self.pins[index] if self.cells[self.master(index)].get(pin) == "output"]
        return self.pins[index][outputs[0]] if outputs else None

    def child(self, master):
        if master not in self.children:
            self.children[master] = Level(self.modules[master], self.modules, self.cells, self.enable)
        return self.children[master]

    # Find scan endpoints behind buffers, inverters and assigns
    def endpoints(self, start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                kind, pin = load
                if kind == "assign":
                    stack.append((pin, parity))
                elif kind == "port":
                    if pin.startswith("scan_out["):
                        found.append(("out", pin, parity))
                else:
                    master = self.master(kind)
                    if master in self.modules:
                        if pin.startswith("scan_in["):
                            found.append(("child", (kind, pin), parity))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        out = self.output_of(kind)
                        if out is not None:
                            stack.append((out, parity ^ (1 if INVERTER.match(master) else 0)))
                    elif SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", kind, parity))
        return found

    # Walk back from a clock pin to a port
    def clock_root(self, net):
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return f"undriven net {net}"
            kind, pin = source
            if kind == "port":
                return pin
            if kind == "assign":
                net = pin
                continue
            master = self.master(kind)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[kind]["A"]
            elif GATE.match(master):
                net = self.pins[kind]["CLK"]
            else:
                return f"{master} {self.name(kind)}"
        return f"loop at {net}"

    def chain(self, index):
        if index in self.chains:
            return self.chains[index]
        chain = Chain()
        self.chains[index] = chain
        net = f"scan_in[{index}]"
        visited = set()
        try:
            while True:
                found = self.endpoints(net)
                if not found:
                    raise Broken(f"cut after {chain.length} flip-flops (net {net} reaches no scan input)")
                if len(found) > 1:
                    names = ", ".join(self.describe(item) for item in found[:4])
                    raise Broken(f"forks after {chain.length} flip-flops into {names}")
                kind, where, parity = found[0]
                if kind == "out":
                    chain.parity ^= parity
                    chain.end = where
                    break
                if kind == "flop":
                    if where in visited:
                        raise Broken(f"loops back to {self.name(where)}")
                    visited.add(where)
                    chain.length += 1
                    chain.parity ^= parity ^ 1
                    chain.roots.add(self.clock_root(self.pins[where]["CLK"]))
                    net = self.pins[where].get("QN")
                    if net is None:
                        raise Broken(f"cut at {self.name(where)}, whose QN is open")
                    continue
                instance, pin = where
                if instance in visited:
                    raise Broken(f"enters {self.name(instance)} twice")
                visited.add(instance)
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                child = self.child(self.master(instance)).chain(inner)
                if child.error:
                    raise Broken(f"inside {self.name(instance)}: {child.error}")
                if child.end != f"scan_out[{inner}]":
                    raise Broken(f"inside {self.name(instance)}: chain {inner} ends at {child.end}")
                chain.length += child.length
                chain.parity ^= parity ^ child.parity
                for root in child.roots:
                    mapped = self.pins[instance].get(root)
                    chain.roots.add(self.clock_root(mapped) if mapped else f"{self.name(instance)}/{root}")
                net = self.pins[instance].get(child.end)
                if net is None:
                    raise Broken(f"cut at {self.name(instance)}.{child.end}")
        except Broken as problem:
            chain.error = str(problem)
        if chain.end and chain.end != f"scan_out[{index}]" and not chain.error:
            chain.error = f"ends at {chain.end}"
        return chain

    def describe(self, item):
        kind, where, _ = item
        if kind == "out":
            return where
        if kind == "flop":
            return self.name(where)
        return f"{self.name(where[0])}.{where[1]}"

    # Count flip-flops and latches, the children's included
    def flops(self):
        scan = plain = latches = 0
        for index, (master, _, _) in enumerate(self.module.instances):
            if master in self.modules:
                inner = self.child(master).flops()
                scan += inner[0]
                plain += inner[1]
                latches += inner[2]
            elif SCAN_FLOP.match(master):
                scan += 1
            elif PLAIN_FLOP.match(master):
                plain += 1
            elif LATCH.match(master):
                latches += 1
        return scan, plain, latches

    # Count scan enables that scan_en does not reach
    def enable_misses(self):
        reached = set()
        stack = [self.enable]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for kind, pin in self.loads.get(net, []):
                if kind == "assign":
                    stack.append(pin)
                elif kind != "port":
                    master = self.master(kind)
                    if master not in self.modules and (BUFFER.match(master) or INVERTER.match(master)):
                        if INVERTER.match(master):
                            continue
                        out = self.output_of(kind)
                        if out is not None:
                            stack.append(out)
        misses = []
        for index, (master, name, _) in enumerate(self.module.instances):
            if master in self.modules:
                if self.pins[index].get(self.enable) not in reached:
                    misses.append(f"{name}.{self.enable}")
                misses.extend(f"{name}/{miss}" for miss in self.child(master).enable_misses())
            elif SCAN_FLOP.match(master) or GATE.match(master):
                if self.pins[index].get("SE") not in reached:
                    misses.append(f"{name}.SE")
        return misses


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def write_dut(path, module, clocks, enable):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == enable:
            connections.append(f"    .{port}(scan_en)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines.append("  );\n")
    text = "\n".join(lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def simulate(arguments, count, cycles, out):
    bench = ROOT / "tests/scan/scan_shift_tb.sv"
    binary = out / "obj" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"),
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--x-initial", "unique", "--x-assign", "unique",
               f"-DSCAN_CHAINS={count}", f"-DSCAN_CYCLES={cycles}", f"-I{out}",
               *arguments.models, *arguments.netlists, str(bench)]
    started = time.time()

    # Build again only when an input is newer than the bench
    inputs = [pathlib.Path(path) for path in [*arguments.models, *arguments.netlists, bench, out / "scan_shift_dut.svh"]]
    options = out / "obj" / "options.txt"
    current = binary.exists() and options.exists() and options.read_text() == " ".join(command) \
        and all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs)
    if current:
        print(f"scan: the bench in {out / 'obj'} is up to date", flush=True)
    else:
        print(f"scan: building the bench with Verilator ({len(arguments.netlists)} netlist(s))", flush=True)
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(f"scan: Verilator failed, see {out / 'build.log'}")
            return None
        options.write_text(" ".join(command))
    built = time.time()
    figure("scan_build_s", f"{built - started:.0f}")
    print(f"scan: shifting {cycles} cycles", flush=True)
    with open(out / "sim.log", "w") as log:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        log.write(result.stdout)
    figure("scan_sim_s", f"{time.time() - built:.0f}")
    if "SHIFT DONE" not in result.stdout:
        print(f"scan: the shift did not finish, see {out / 'sim.log'}")
        return None
    return result.stdout


def measure(text, count, cycles, longest):
    sent = [0] * count
    seen = [0] * count
    for match in re.finditer(r"^SHIFT (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)$", text, re.M):
        cycle = int(match.group(1))
        word_in = int(match.group(2), 16)
        word_out = int(match.group(3), 16)
        for chain in range(count):
            sent[chain] |= ((word_in >> chain) & 1) << cycle
            seen[chain] |= ((word_out >> chain) & 1) << cycle
    found = []
    for chain in range(count):
        result = None
        for delay in range(1, longest + 1):
            width = cycles - delay
            mask = (1 << width) - 1
            difference = ((seen[chain] >> delay) ^ sent[chain]) & mask
            if difference == 0:
                result = (delay, 0)
                break
            if difference == mask:
                result = (delay, 1)
                break
        found.append(result)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", dest="netlists", action="append", required=True)
    parser.add_argument("--model", dest="models", action="append", default=[])
    parser.add_argument("--cells", required=True, help="leaf cell models")
    parser.add_argument("--clock", dest="clocks", action="append", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.models = [arguments.cells] + arguments.models

    out = pathlib.Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []

    # Read the netlists and trace the chains
    print(f"scan: reading {' '.join(arguments.netlists)}", flush=True)
    modules = netlist.read(arguments.netlists)
    cells = {}
    for path in arguments.models:
        cells.update(netlist.cell_directions(path))
    if arguments.top not in modules:
        sys.exit(f"scan: no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    level = Level(top, modules, cells, arguments.enable)
    count = len(top.bits("scan_in"))
    traced = [level.chain(index) for index in range(count)]
    scan, plain, latches = level.flops()
    misses = level.enable_misses()
    on_chains = sum(chain.length for chain in traced if not chain.error)
    print(f"scan: {count} chains, {scan} scan flip-flops, {plain} other flip-flops, {latches} latches", flush=True)
    figure("scan_chains", count)
    figure("scan_flops", scan)
    figure("scan_flops_on_chains", on_chains)
    figure("scan_plain_flops", plain)
    figure("scan_latches", latches)
    figure("scan_enable_misses", len(misses))
    if plain:
        failures.append(f"{plain} flip-flops without scan")
    if misses:
        failures.append(f"{len(misses)} scan enables not driven from {arguments.enable}, first {misses[0]}")
    if on_chains != scan:
        failures.append(f"{scan - on_chains} scan flip-flops on no complete chain")

    # Shift a pattern through every chain
    cycles = 2 * arguments.max_length + 100
    write_dut(out / "scan_shift_dut.svh", top, arguments.clocks, arguments.enable)
    text = simulate(arguments, count, cycles, out)
    if text is None:
        failures.append("simulation did not run")
        measured = [None] * count
    else:
        measured = measure(text, count, cycles, arguments.max_length + 36)

    # Judge each chain
    for index in range(count):
        chain = traced[index]
        result = measured[index]
        problems = []
        if chain.error:
            problems.append(f"trace: {chain.error}")
        if len(chain.roots) > 1:
            problems.append(f"clocks {' '.join(sorted(chain.roots))}")
        if chain.length > arguments.max_length:
            problems.append(f"longer than {arguments.max_length}")
        if result is None:
            problems.append("shift: no delay reproduces the pattern")
        elif not chain.error and result != (chain.length, chain.parity):
            problems.append(f"shift: {result[0]} cycles, polarity {result[1]}, against {chain.length} and {chain.parity} traced")
        shifted = result[0] if result else "none"
        clock = " ".join(sorted(chain.roots)) or "none"
        verdict = "FAIL" if problems else "PASS"
        print(f"scan: chain {index} traced {chain.length} shifted {shifted} clock {clock} "
              f"{'inverting' if chain.parity else 'non-inverting'} {verdict}"
              + (f" ({'; '.join(problems)})" if problems else ""), flush=True)
        figure(f"scan_chain_{index}_length", chain.length if not chain.error else "none")
        if problems:
            failures.append(f"chain {index}")

    lengths = [chain.length for chain in traced if not chain.error]
    if lengths:
        figure("scan_chain_min_length", min(lengths))
        figure("scan_chain_max_length", max(lengths))
    figure("scan_chains_failed", sum(1 for item in failures if item.startswith("chain ")))
    figure("scan_run_s", f"{time.time() - started:.0f}")
    if failures:
        print(f"scan: {'; '.join(failures)}")
        print(f"SCAN SHIFT {arguments.top} FAIL")
        sys.exit(1)
    print(f"SCAN SHIFT {arguments.top} PASS")


if __name__ == "__main__":
    main()
