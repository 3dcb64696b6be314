#!/usr/bin/env python3
# ==============================================================================
# congestion_tiles.py
# Global-route overflow by tile and passage
# ==============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of global_route")
parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
parser.add_argument("--passage", action="append", default=[],
                    help="NAME=X0,Y0,X1,Y1 in um, counted by the centre of each overflowing gcell")
options = parser.parse_args()

marker = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                    r"overflow:(\d+)\s*\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)")
text = open(options.report).read()
markers = [match.groups() for match in marker.finditer(text)]
if len(markers) != text.count("violation type"):
    print(f"FAIL  {options.report}: {text.count('violation type')} markers, {len(markers)} parsed")
    sys.exit(1)

passages = []
for entry in options.passage:
    name, _, box = entry.partition("=")
    values = [float(value) for value in box.split(",")]
    if len(values) != 4:
        print(f"FAIL  passage {entry}: four corners expected")
        sys.exit(1)
    passages.append((name, values))

# Sums
tiles = collections.Counter()
directions = collections.Counter()
by_passage = collections.Counter()
for direction, capacity, usage, overflow, x0, y0, x1, y1 in markers:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    tiles[(int(x // options.tile), int(y // options.tile))] += int(overflow)
    directions[direction] += int(overflow)
    for name, (px0, py0, px1, py1) in passages:
        if px0 <= x < px1 and py0 <= y < py1:
            by_passage[name] += int(overflow)

total = sum(directions.values())
print(f"Overflow {total} in {len(markers)} gcells: " +
      ", ".join(f"{direction.lower()} {count}" for direction, count in sorted(directions.items())))

# Tile map, north up
if tiles:
    columns = max(column for column, row in tiles) + 1
    rows = max(row for column, row in tiles) + 1
    print(f"\nOverflow per {options.tile:.0f} um tile")
    for row in range(rows - 1, -1, -1):
        print(f"{row * options.tile:6.0f} " + " ".join(f"{tiles.get((column, row), 0):5d}" for column in range(columns)))
    print("       " + " ".join(f"{column * options.tile:5.0f}" for column in range(columns)))

if passages:
    print("\nOverflow per passage")
    for name, box in passages:
        print(f"{name:24s} {' '.join(f'{value:7.1f}' for value in box)}  {by_passage[name]:6d}")
