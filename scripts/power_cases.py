#!/usr/bin/env python3
# Bench cases with one lane in every tile

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases as cases
from gen_cases import OP_SCAN, TYPE_FP32

SPREAD = 0x11111111
LANES = 4


# Twelve FP32 scans under the spread mask, as the lanes run has under 000000ff
# The last command has every lane, so that LANE_ENABLE ends at its reset value.
def run_spread(run):
    vectors = [run.vector(run.fp32_values(1024), run.random_flags(1 / 32)) for _ in range(4)]
    for j in range(12):
        run.command(OP_SCAN, TYPE_FP32, vectors[j % 4], SPREAD)
    run.command(OP_SCAN, TYPE_FP32, vectors[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that takes tests/cases/lanes4/lanes.hex")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out) / "tests" / "cases" / f"lanes{LANES}"
    folder.mkdir(parents=True, exist_ok=True)
    run = cases.Run("lanes", LANES, arguments.seed)
    run_spread(run)
    words = cases.encode(run)
    cases.write(folder / "lanes.hex", run, words)
    print(f"power: {len(run.commands)} commands with LANE_ENABLE {SPREAD:08x} in {folder / 'lanes.hex'}")


if __name__ == "__main__":
    main()
