#!/usr/bin/env python3
# Netlists with a broken scan chain

import argparse
import pathlib
import re
import sys

SCAN_INPUT = re.compile(r"(^\s*SDF\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SI\()([^()]*?)(\s*\))", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["swap", "cut"], required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    flops = list(SCAN_INPUT.finditer(text))
    if len(flops) < 100:
        sys.exit(f"break: only {len(flops)} scan flip-flops in {arguments.netlist}")

    # Swap the scan inputs of two flip-flops far apart in the file, or tie one low
    first = flops[len(flops) // 10]
    second = flops[len(flops) * 7 // 10]
    if arguments.mode == "swap":
        edits = [(first, second.group(3)), (second, first.group(3))]
        print(f"break: swapped SI of {first.group(2)} ({first.group(3)}) and {second.group(2)} ({second.group(3)})")
    else:
        edits = [(first, "1'b0")]
        print(f"break: tied SI of {first.group(2)} low, was {first.group(3)}")
    for match, net in sorted(edits, key=lambda item: -item[0].start(3)):
        # A space ends an escaped name before the closing parenthesis.
        text = text[:match.start(3)] + net + " " + text[match.end(3):]

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"break: wrote {out}")


if __name__ == "__main__":
    main()
