#!/usr/bin/env python3
# ASAP7 cell models for gate-level simulation

import argparse
import os
import pathlib
import re
import subprocess
import sys

FLAVORS = ["LVT", "SLVT", "RVT"]
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# Yosys leaves out the clock gate, whose function is a statetable.
# The enable latch is transparent while CLK is low, as in the cell.
GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)", re.M)


def library_files(lib_dir, corner):
    files = []
    for group in GROUPS:
        for flavor in FLAVORS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not found:
                sys.exit(f"cells: no {group} {flavor} {corner} Liberty in {lib_dir}")
            # The newest file of a group wins.
            files.append(found[-1])
    return files


def used_cells(netlists):
    cells = {}
    for path in netlists:
        text = pathlib.Path(path).read_text()
        for master, _, first in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                continue
            connected = first not in ("", ")")
            cells[master] = cells.get(master, False) or connected
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--own", action="append", default=[], help="a module that comes from elsewhere")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lib_dir = pathlib.Path(arguments.lib_dir)
    libraries = library_files(lib_dir, arguments.corner)

    # Collect the cells that the netlists use
    defined = set()
    for path in arguments.netlists:
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", pathlib.Path(path).read_text(), re.M))
    cells = {name: connected for name, connected in used_cells(arguments.netlists).items()
             if name not in defined and name not in arguments.own}
    print(f"cells: {len(cells)} cell types in {len(arguments.netlists)} netlist(s)")

    # Write models from Liberty functions
    raw = out.with_suffix(".yosys.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {raw}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    models = {}
    for block in re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.M | re.S):
        name = re.match(r"module\s+([A-Za-z0-9_]+)", block).group(1)
        models[name] = block

    # Add clock gates and cells without pins
    # Tracing stays off, so that an activity dump holds the netlist's nets alone.
    text = ["// verilator tracing_off\n", "`timescale 1ns/1ps\n"]
    missing = []
    for name in sorted(cells):
        if name in models:
            text.append(models[name])
        elif re.match(r"ICGx", name):
            text.append(GATE_MODEL.format(name=name))
        elif not cells[name]:
            text.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"cells: no model for {' '.join(missing)}")
    out.write_text("".join(text))
    raw.unlink()
    print(f"cells: wrote {out}")


if __name__ == "__main__":
    main()
