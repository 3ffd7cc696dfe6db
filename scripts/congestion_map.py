#!/usr/bin/env python3
"""Draw the top's outline, tiles, SRAMs and global-route overflow as a PPM image.

Reads the floorplan the flow wrote (floorplan.tcl) and a global-route
congestion report; convert the PPM to PNG with any image tool.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="floorplan.tcl written by flow/top/floorplan.py")
parser.add_argument("report", help="congestion report of global_route")
parser.add_argument("out", help="PPM image to write")
parser.add_argument("--tile", default="87.696x99.36", help="tile width x height in um")
parser.add_argument("--sram", default="8.36x33.6", help="SRAM width x height in um")
parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
args = parser.parse_args()

text = open(args.floorplan).read()
die = re.search(r"set floorplan\(die\) \{([^}]*)\}", text)
notch = re.search(r"set floorplan\(notch\) \{([^}]*)\}", text)
if not die or not notch:
    sys.exit("congestion_map: no die or notch in the floorplan")
_, _, width, height = map(float, die.group(1).split())
notch = list(map(float, notch.group(1).split()))
tiles = [tuple(map(float, m.groups())) for m in re.finditer(r"set floorplan\(tile,\d+\) \{([\d.]+) ([\d.]+) \w+\}", text)]
srams = [tuple(map(float, m.groups())) for m in re.finditer(r"set floorplan\(sram,\d+,\d+\) \{([\d.]+) ([\d.]+) \w+\}", text)]
if len(tiles) != 8 or len(srams) != 16:
    sys.exit(f"congestion_map: {len(tiles)} tiles and {len(srams)} SRAMs in the floorplan")
tile_w, tile_h = map(float, args.tile.split("x"))
sram_w, sram_h = map(float, args.sram.split("x"))

report = open(args.report).read()
cells = [(int(ov), *map(float, box)) for ov, *box in re.findall(
    r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)]
if "violation type" in report and not cells:
    sys.exit("congestion_map: the report lists violations that were not parsed")

s = args.scale
W, H = int(width * s) + 1, int(height * s) + 1
image = bytearray(b"\x10\x10\x10" * W * H)


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, int(y0 * s)), min(H, int(y1 * s) + 1)):
        row = (H - 1 - y) * W
        for x in range(max(0, int(x0 * s)), min(W, int(x1 * s) + 1)):
            image[3 * (row + x):3 * (row + x) + 3] = colour


fill(0, 0, width, height, b"\x30\x30\x30")
fill(notch[0], notch[1], notch[2], notch[3], b"\x00\x00\x00")
for x, y in tiles:
    fill(x, y, x + tile_w, y + tile_h, b"\x20\x50\x90")
for x, y in srams:
    fill(x, y, x + sram_w, y + sram_h, b"\x90\x70\x20")
worst = max((ov for ov, *_ in cells), default=1)
for ov, x0, y0, x1, y1 in cells:
    level = 128 + int(127 * ov / worst)
    fill(x0, y0, x1, y1, bytes((255, 255 - level, 0)))
with open(args.out, "wb") as handle:
    handle.write(b"P6\n%d %d\n255\n" % (W, H) + bytes(image))
print(f"congestion_map: {len(cells)} overflowing gcells, total overflow {sum(c[0] for c in cells)}, wrote {args.out}")
