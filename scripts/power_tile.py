#!/usr/bin/env python3
# Tile power from the top-level bench

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_netlist as netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIB_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
INSTANCE = "slice[3].column"
TRACE_TOP = "power_tb"

# Runs: bench test, case folder, what the window holds
RUNS = {
    "full": ("workload", None, "four interleaved FP32 scans, every lane"),
    "partial": ("lanes", None, "FP32 scans under LANE_ENABLE 000000ff"),
    "idle": ("idle", None, "clock running, no valid input"),
    "spread": ("lanes", "spread", "FP32 scans under LANE_ENABLE 11111111"),
}


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def libraries():
    found = []
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for flavor in ["LVT", "SLVT", "RVT"]:
            files = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not files:
                sys.exit(f"power: no {group} {flavor} TT Liberty in {LIB_DIR}")
            found.append(str(files[-1]))
    return found


def build(arguments, out):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [name for name in design["files"] if pathlib.Path(name).name != "vsr_tile.sv"]
    if len(sources) != len(design["files"]) - 1:
        sys.exit("power: design.json does not list rtl/vsr_tile.sv")
    bench = design["bench"]["files"]
    timescale = design["bench"].get("timescale", "1ns/1ps")

    # Trace the power instance alone
    scope = f"{TRACE_TOP}.bench.dut.{INSTANCE}"
    control = out / "trace.vlt"
    text = f'`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "{scope}*"\n'
    if not control.exists() or control.read_text() != text:
        control.write_text(text)

    binary = out / "obj" / f"V{TRACE_TOP}"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", TRACE_TOP, "--Mdir", str(out / "obj"),
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(control), arguments.cells, arguments.netlist,
               *[str(ROOT / name) for name in sources + bench], str(ROOT / "tests/power/power_tb.sv")]
    inputs = [pathlib.Path(path) for path in command if path.endswith((".v", ".sv", ".vlt"))]
    options = out / "obj" / "options.txt"
    if binary.exists() and options.exists() and options.read_text() == " ".join(command) \
            and all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs):
        print(f"power: the bench in {out / 'obj'} is up to date", flush=True)
        return binary
    started = time.time()
    print(f"power: building the bench with {arguments.netlist} in every tile", flush=True)
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"power: Verilator failed, see {out / 'build.log'}")
    options.write_text(" ".join(command))
    figure("power_build_s", f"{time.time() - started:.0f}")
    return binary


# Name every cell pin after the net that it is on
# Verilator dumps nets, and OpenSTA reads activity by pin, so each pin of the
# power instance gets a variable that shares its net's code. Pins on bits of a
# port bus are left to OpenSTA, which reads the bus itself.
def pin_aliases(module, codes):
    lines = []
    for _, name, pins in module.instances:
        entries = []
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            net = nets[0][1:] if nets[0].startswith("\\") else nets[0]
            if net in codes:
                entries.append(f"$var wire 1 {codes[net]} {pin} $end\n")
        if entries:
            scope = name[1:] if name.startswith("\\") else name
            lines.append(f"$scope module {scope} $end\n")
            lines.extend(entries)
            lines.append("$upscope $end\n")
    return lines


# Keep the changes between two times, with every value at the start
def trim(source, target, start, end, module):
    scope = ["power_tb", "bench", "dut", *INSTANCE.split(".")]
    path = []
    codes = {}
    aliases = 0
    values = {}
    started = False
    time_now = 0
    with open(source) as reader, open(target, "w") as writer:

        # Copy the header and add the pin names
        for line in reader:
            words = line.split()
            if words and words[0] == "$scope":
                path.append(words[2])
            elif words and words[0] == "$upscope":
                if path == scope:
                    added = pin_aliases(module, codes)
                    aliases = sum(1 for item in added if item.startswith("$var"))
                    writer.writelines(added)
                path.pop()
            elif words and words[0] == "$var" and path == scope and words[2] == "1":
                codes[words[4]] = words[3]
            writer.write(line)
            if line.startswith("$enddefinitions"):
                break
        print(f"power: {len(codes)} nets of {INSTANCE} in the dump, {aliases} pins named", flush=True)

        # Copy the changes inside the window
        for line in reader:
            if line.startswith("#"):
                time_now = int(line[1:])
                if time_now > end:
                    break
                if not started and time_now >= start:
                    writer.write(f"#{start}\n$dumpvars\n")
                    writer.writelines(values.values())
                    writer.write("$end\n")
                    started = True
                if started and time_now > start:
                    writer.write(line)
                continue
            if line.startswith("$"):
                continue
            if started:
                writer.write(line)
            else:
                key = line.split()[-1] if line[0] in "bBrR" else line[1:].strip()
                values[key] = line
        if not started or not aliases:
            return False
        writer.write(f"#{end}\n")
    return time_now >= end


def simulate(binary, run, out, module):
    test, folder, _ = RUNS[run]
    if folder:
        cwd = out / folder
        subprocess.run([sys.executable, str(ROOT / "scripts/power_cases.py"), "--out", str(cwd)], check=True)
    else:
        cwd = ROOT
    full = out / f"{run}.full.vcd"
    window = out / f"{run}.vcd"
    log = out / f"{run}.log"
    started = time.time()
    print(f"power: running +test={test} for the {run} window", flush=True)
    with open(log, "w") as handle:
        subprocess.run([str(binary), f"+test={test}", f"+vcd={full}"], cwd=cwd,
                       stdout=handle, stderr=subprocess.STDOUT)
    figure(f"power_{run}_sim_s", f"{time.time() - started:.0f}")
    text = log.read_text()

    # Judge the bench's own last line, ahead of the simulator's report
    lines = [line for line in text.strip().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text or "%Error" in text:
        failed = [line for line in lines if "BENCH FAIL" in line]
        print(f"power: +test={test} did not pass: {failed[0] if failed else lines[-1] if lines else 'no output'}")
        return None
    found = dict(re.findall(r"^FIGURE (window_from_ns|window_to_ns) ([0-9.]+)", text, re.M))
    if len(found) != 2:
        print(f"power: +test={test} printed no window")
        return None
    start = round(float(found["window_from_ns"]) * 1000)
    end = round(float(found["window_to_ns"]) * 1000)
    figure(f"power_{run}_window_ns", f"{(end - start) / 1000:.1f}")
    if not trim(full, window, start, end, module):
        print(f"power: {full} does not cover {start} to {end} ps")
        return None
    full.unlink()
    return window


def analyze(arguments, run, window, out):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(libraries()),
        "POWER_NETLIST": arguments.netlist,
        "POWER_TOP": "vsr_tile",
        "POWER_SDC": str(ROOT / "flow/tile/vsr_tile.sdc"),
        "POWER_SPEF": arguments.spef or "",
        "POWER_VCD": str(window),
        "POWER_SCOPE": arguments.scope,
    })
    log = arguments.reports / f"{run}.power.log"
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/power_tile.tcl")],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not total:
        print(f"power: no total in {log}")
        return None
    result = {"total_mw": float(total.group(4)) * 1e3, "internal_mw": float(total.group(1)) * 1e3,
              "switching_mw": float(total.group(2)) * 1e3, "leakage_mw": float(total.group(3)) * 1e3}
    for group in ["Sequential", "Combinational", "Clock"]:
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        result[group.lower() + "_mw"] = float(match.group(1)) * 1e3 if match else 0.0
    count = int(annotated.group(1)) if annotated else 0
    pins = count + (int(unannotated.group(1)) if unannotated else 0)
    result["annotated_pct"] = 100.0 * count / pins if pins else 0.0
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default=f"{TRACE_TOP}/bench/dut/{INSTANCE.replace('.', '/')}")
    parser.add_argument("--runs", default="full,partial,idle,spread")
    parser.add_argument("--stage", choices=["simulate", "analyze", "all"], default="all")
    parser.add_argument("--reports", default="", help="folder for the OpenSTA logs, by default the output folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=40.0)
    arguments = parser.parse_args()
    arguments.netlist = str(pathlib.Path(arguments.netlist).absolute())
    arguments.cells = str(pathlib.Path(arguments.cells).absolute())
    if arguments.spef:
        arguments.spef = str(pathlib.Path(arguments.spef).absolute())
        if not pathlib.Path(arguments.spef).exists():
            sys.exit(f"power: no SPEF {arguments.spef}")
    out = pathlib.Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    arguments.reports = pathlib.Path(arguments.reports).absolute() if arguments.reports else out
    arguments.reports.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []

    # Simulate each run and cut its window
    runs = arguments.runs.split(",")
    windows = {}
    if arguments.stage == "analyze":
        for run in runs:
            windows[run] = out / f"{run}.vcd" if (out / f"{run}.vcd").exists() else None
    else:
        binary = build(arguments, out)
        module = netlist.read([arguments.netlist])["vsr_tile"]
        for run in runs:
            windows[run] = simulate(binary, run, out, module)
    if arguments.stage == "simulate":
        missing = [run for run in runs if windows[run] is None]
        figure("power_simulate_s", f"{time.time() - started:.0f}")
        if missing:
            print(f"power: no window for {', '.join(missing)}")
            print("POWER WINDOWS FAIL")
            sys.exit(1)
        print("POWER WINDOWS PASS")
        return

    # Compute power in each window
    results = {}
    for run in runs:
        if windows[run] is None:
            failures.append(f"no {run} window")
            continue
        print(f"power: OpenSTA on the {run} window ({RUNS[run][2]})", flush=True)
        result = analyze(arguments, run, windows[run], out)
        if result is None:
            failures.append(f"no {run} power")
            continue
        results[run] = result
        figure(f"power_{run}_mw", f"{result['total_mw']:.4f}")
        figure(f"power_{run}_clock_mw", f"{result['clock_mw']:.4f}")
        figure(f"power_{run}_leakage_mw", f"{result['leakage_mw']:.4f}")
        figure(f"power_{run}_annotated_pct", f"{result['annotated_pct']:.1f}")
        if result["annotated_pct"] < arguments.min_annotated:
            failures.append(f"{run}: activity on {result['annotated_pct']:.1f}% of pins, below {arguments.min_annotated}%")

    # Judge the ratios to full load
    limits = {"idle": arguments.idle_limit, "partial": arguments.partial_limit, "spread": None}
    for run, limit in limits.items():
        if run not in runs:
            continue
        if "full" not in results or run not in results or results["full"]["total_mw"] <= 0:
            failures.append(f"{run} ratio cannot be computed")
            continue
        ratio = 100.0 * results[run]["total_mw"] / results["full"]["total_mw"]
        figure(f"power_{run}_ratio_pct", f"{ratio:.1f}")
        if limit is None:
            print(f"power: {run}/full {ratio:.1f}% (reported, no target)")
        elif ratio > limit:
            failures.append(f"{run}/full {ratio:.1f}% above {limit}%")
            print(f"power: {run}/full {ratio:.1f}% against at most {limit}%: FAIL")
        else:
            print(f"power: {run}/full {ratio:.1f}% against at most {limit}%: PASS")

    figure("power_run_s", f"{time.time() - started:.0f}")
    if failures:
        print(f"power: {'; '.join(failures)}")
        print("POWER TILE FAIL")
        sys.exit(1)
    print("POWER TILE PASS")


if __name__ == "__main__":
    main()
