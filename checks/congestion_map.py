#!/usr/bin/env python3
"""Overflow of a global route's congestion report, summed in square tiles."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="map only this window, in um")
args = parser.parse_args()

# Each marker: its type line, the nets, "capacity:C usage:U overflow:O" and its box.
pattern = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
text = open(args.report).read()
markers = text.count("violation type:")
found = pattern.findall(text)
if markers == 0 or len(found) != markers:
    sys.exit(f"congestion map: {len(found)} of {markers} markers parsed in {args.report}")

# Markers where the layer has no capacity at all lie over blocked areas (a
# partition, the notch), apart from the rest.
open_tiles = collections.Counter()
blocked_tiles = collections.Counter()
for capacity, _, overflow, x, y in found:
    x, y = float(x), float(y)
    if args.window:
        x0, y0, x1, y1 = args.window
        if not (x0 <= x < x1 and y0 <= y < y1):
            continue
        x, y = x - x0, y - y0
    key = (int(x // args.tile), int(y // args.tile))
    (blocked_tiles if capacity == "0" else open_tiles)[key] += int(overflow)

origin = args.window[:2] if args.window else (0.0, 0.0)
keys = list(open_tiles) + list(blocked_tiles) or [(0, 0)]
columns = max(k[0] for k in keys) + 1
rows = max(k[1] for k in keys) + 1
for title, tiles in (("overflow", open_tiles), ("overflow where capacity is 0", blocked_tiles)):
    print(f"{title}: {sum(tiles.values())}, tiles of {args.tile:g} um, y down the side, x along the top")
    print("      " + "".join(f"{origin[0] + c * args.tile:6.0f}" for c in range(columns)))
    for r in range(rows - 1, -1, -1):
        cells = "".join(f"{tiles[(c, r)]:6d}" if tiles[(c, r)] else "     ." for c in range(columns))
        print(f"{origin[1] + r * args.tile:6.0f}{cells}")
    print()
