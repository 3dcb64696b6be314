#!/usr/bin/env python3
# ==============================================================================
# check_abutment.py
# Two abutted instances checked from the macro's LEF and Liberty
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views")
parser.add_argument("--work", default="build/checks/abutment")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--lef", help="LEF file in place of the views' own")
parser.add_argument("--model", help="Liberty file in place of the corner's own")
parser.add_argument("--settings", default=os.environ.get("FLOORPLAN_SETTINGS", "flow/floorplan_settings.tcl"))
args = parser.parse_args()

views = Path(args.views)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
lef_file = Path(args.lef) if args.lef else views / "hccc_decoder.lef"
for required in (views / "hccc_decoder.v", lef_file):
    if not required.exists():
        print(f"FAIL  check-abutment: {required} is missing, the views need the final database")
        sys.exit(1)
if not Path(args.settings).exists():
    print(f"FAIL  check-abutment: {args.settings} is missing")
    sys.exit(1)
outline_kind = re.search(r"^\s*set\s+outline_kind\s+(\S+)", Path(args.settings).read_text(), re.M)
if not outline_kind or outline_kind.group(1) not in ("notched", "rectangle"):
    print(f"FAIL  check-abutment: {args.settings} sets no outline_kind of notched or rectangle")
    sys.exit(1)
notched = outline_kind.group(1) == "notched"

failures = 0
LISTED = 10


def verdict(passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {message}")
    failures += not passed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shifted(rect, dx):
    return (rect[0] + dx, rect[1], rect[2] + dx, rect[3])


def text(rect):
    return "(" + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + ")"


# Rectangles of a rectilinear polygon, one column between each pair of
# neighbouring x coordinates
def rectangles(points):
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) < middle < max(a[0], b[0]))
        rects += [(left, bottom, right, top) for bottom, top in zip(ys[0::2], ys[1::2])]
    return rects


# ------------------------------------------------------------------------------
# LEF of one instance
# ------------------------------------------------------------------------------

lef = lef_file.read_text()
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef).groups())

pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            shapes.append((layer, tuple(map(float, match.groups()))))
    pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                  "shapes": shapes}

drawn = {}
outline = None
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
layer = None
for line in (obstructions.group(1) if obstructions else "").splitlines():
    if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
        layer = match.group(1)
    elif match := re.match(r"\s*(RECT|POLYGON)\s+([^;]+);", line):
        values = [float(value) for value in match.group(2).split()]
        if match.group(1) == "RECT":
            rects = [tuple(values)]
        else:
            points = list(zip(values[0::2], values[1::2]))
            rects = rectangles(points)
            if layer == "OVERLAP":
                outline = points
        drawn.setdefault(layer, []).extend(("OBS", rect) for rect in rects)
for name, pin in pins.items():
    for layer, rect in pin["shapes"]:
        drawn.setdefault(layer, []).append((f"pin {name}", rect))

if notched:
    if outline is None:
        print(f"FAIL  check-abutment: {lef_file} states no outline polygon on OVERLAP, so the notch is unknown")
        sys.exit(1)
    inner = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        print(f"FAIL  check-abutment: the LEF outline has {len(inner)} inner corners, one notch corner expected")
        sys.exit(1)
    notch = (inner[0][0], inner[0][1], width, height)
    outline_area = sum((r[2] - r[0]) * (r[3] - r[1]) for _, r in drawn["OVERLAP"])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    verdict(abs(outline_area + notch_area - width * height) < 1e-3,
            f"LEF outline is the {width:.2f} x {height:.2f} um SIZE less the notch "
            f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um from {notch[0]:.2f} {notch[1]:.2f}")
else:
    # A plain rectangle states one OVERLAP shape equal to SIZE
    stated = [rect for _, rect in drawn.get("OVERLAP", [])]
    if not stated:
        print(f"FAIL  check-abutment: {lef_file} states no outline on OVERLAP, so the outline is unknown")
        sys.exit(1)
    verdict(len(stated) == 1 and max(abs(a - b) for a, b in zip(stated[0], (0, 0, width, height))) < 1e-3,
            f"LEF outline is the {width:.2f} x {height:.2f} um SIZE with no notch: "
            f"{' '.join(text(rect) for rect in stated[:LISTED])}")

# ------------------------------------------------------------------------------
# Two instances, west outputs to east inputs
# ------------------------------------------------------------------------------

# Both instances are R0, u_west at the origin and u_east one width east.
instances = {"u_west": 0.0, "u_east": width}
print(f"INFO  u_west at 0 0 and u_east at {width:.2f} 0, both R0, {lef_file}")

pairs = []
misses = []
for name in sorted(pins):
    match = re.match(r"(llr|dec)_(in|out)_(\S+)$", name)
    if not match:
        continue
    chain, side, field = match.groups()
    partner = f"{chain}_{'in' if side == 'out' else 'out'}_{field}"
    if partner not in pins:
        misses.append(f"{name} has no partner {partner}")
    elif side == "out":
        pairs.append((name, partner))

for east_edge, west_edge in pairs:
    out_shapes, in_shapes = pins[east_edge]["shapes"], pins[west_edge]["shapes"]
    directions = {pins[east_edge]["direction"], pins[west_edge]["direction"]}
    if directions != {"INPUT", "OUTPUT"}:
        misses.append(f"{east_edge} {pins[east_edge]['direction']} and {west_edge} {pins[west_edge]['direction']}")
        continue
    if len(out_shapes) != 1 or len(in_shapes) != 1:
        misses.append(f"{east_edge} has {len(out_shapes)} shapes and {west_edge} {len(in_shapes)}, one each expected")
        continue
    (out_layer, out_rect), (in_layer, in_rect) = out_shapes[0], in_shapes[0]
    west_rect = shifted(out_rect, instances["u_west"])
    east_rect = shifted(in_rect, instances["u_east"])
    if out_layer != in_layer:
        misses.append(f"u_west/{east_edge} on {out_layer}, u_east/{west_edge} on {in_layer}")
    elif abs(west_rect[2] - width) > 1e-6 or abs(east_rect[0] - width) > 1e-6:
        misses.append(f"u_west/{east_edge} {text(west_rect)} and u_east/{west_edge} {text(east_rect)} "
                      f"do not both reach the shared edge at x = {width:.2f}")
    elif abs(west_rect[1] - east_rect[1]) > 1e-6 or abs(west_rect[3] - east_rect[3]) > 1e-6:
        misses.append(f"u_west/{east_edge} at y {west_rect[1]:.3f} to {west_rect[3]:.3f}, "
                      f"u_east/{west_edge} at y {east_rect[1]:.3f} to {east_rect[3]:.3f}")
for miss in misses[:LISTED]:
    print(f"          {miss}")
verdict(bool(pairs) and not misses,
        f"{len(pairs)} chain pin pairs meet at the shared edge x = {width:.2f} on the same layer and offset, "
        f"{len(misses)} misses")

# Every signal pin of the LEF is in each Liberty model, in the same direction.
# write_timing_model lists the supply pins as plain inputs, so they are
# compared by name alone.
models = {corner: Path(args.model) if args.model else views / f"hccc_decoder_{corner}.lib" for corner in args.corners}
signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = sorted(set(pins) - set(signals))
for corner, model in models.items():
    if not model.exists():
        verdict(False, f"{corner}: {model} is missing, run make views")
        continue
    library = dict((name, direction.upper()) for name, direction in
                   re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', model.read_text()))
    differ = sorted(name for name in set(signals) | set(library) - set(supplies)
                    if signals.get(name) != library.get(name))
    differ += [f"{name} missing" for name in supplies if name not in library]
    verdict(not differ, f"{corner}: {len(signals)} LEF signal pins agree with the Liberty pins in name and direction, "
            f"supplies {' '.join(supplies)} by name {' '.join(differ[:LISTED])}")

# ------------------------------------------------------------------------------
# Nothing overlaps across the shared edge
# ------------------------------------------------------------------------------

clashes = []
for layer, shapes in drawn.items():
    west = [(owner, shifted(rect, instances["u_west"])) for owner, rect in shapes]
    east = [(owner, shifted(rect, instances["u_east"])) for owner, rect in shapes]
    east_start = min(rect[0] for _, rect in east)
    west_end = max(rect[2] for _, rect in west)
    for west_owner, west_rect in (item for item in west if item[1][2] > east_start):
        for east_owner, east_rect in (item for item in east if item[1][0] < west_end):
            if overlaps(west_rect, east_rect):
                clashes.append(f"{layer}: u_west {west_owner} {text(west_rect)} and u_east {east_owner} {text(east_rect)}")
for clash in clashes[:LISTED]:
    print(f"          {clash}")
verdict(not clashes, f"no overlap between u_west and u_east on {len(drawn)} LEF layers, OVERLAP included, "
        f"{len(clashes)} overlapping pairs")

# ------------------------------------------------------------------------------
# Notch of each instance
# ------------------------------------------------------------------------------

if notched:
    # A block of the notch's full size stands in for the top's frame-buffer
    # SRAM, and it must miss every shape of both instances on every layer.
    for instance, offset in instances.items():
        block = shifted(notch, offset)
        hits = []
        for layer, shapes in drawn.items():
            for other, other_offset in instances.items():
                for owner, rect in shapes:
                    placed = shifted(rect, other_offset)
                    if overlaps(block, placed):
                        hits.append(f"{layer}: {other} {owner} {text(placed)}")
        for hit in hits[:LISTED]:
            print(f"          {hit}")
        verdict(not hits, f"{instance} notch block {text(block)}, {block[2] - block[0]:.2f} x {block[3] - block[1]:.2f} um, "
                f"overlaps {len(hits)} LEF shapes of either instance")

# ------------------------------------------------------------------------------
# Chain timing at each corner
# ------------------------------------------------------------------------------

header = open(views / "hccc_decoder.v").read().split(");", 1)[1]
ports = {}
for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, bus)

nets = []
west = {"clk": "clk", "s_axi_aclk": "s_axi_aclk"}
east = {"clk": "clk", "s_axi_aclk": "s_axi_aclk"}
for name, (direction, bus) in ports.items():
    match = re.match(r"(llr|dec)_out_(\w+)$", name)
    if not match:
        continue
    chain, field = match.groups()
    net = f"{chain}_{field}"
    nets.append(f"    wire {bus} {net};")
    west[name] = net
    east[f"{chain}_in_{field}"] = net

lines = ["module abutment_top (clk, s_axi_aclk);", "    input clk;", "    input s_axi_aclk;", *nets]
for instance, connections in (("u_west", west), ("u_east", east)):
    lines.append(f"    hccc_decoder {instance} (" + ", ".join(f".{pin}({net})" for pin, net in connections.items()) + ");")
lines.append("endmodule")
top = work / "abutment_top.v"
top.write_text("\n".join(lines) + "\n")

missed = []
for corner, model in models.items():
    if not model.exists():
        missed.append(corner)
        continue
    env = dict(os.environ, ABUTMENT_CORNER=corner, ABUTMENT_MODEL=str(model), ABUTMENT_TOP=str(top))
    run = subprocess.run(["sta", "-exit", "-no_init", "scripts/check_abutment.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / f"{corner}.log"
    log.write_text(run.stdout)
    print("\n".join(line for line in run.stdout.splitlines() if re.match(r"(PASS|FAIL|INFO)", line)))
    if run.returncode or f"PASS  check-abutment at {corner}" not in run.stdout:
        missed.append(corner)
failures += len(missed)

if failures:
    print(f"FAIL  check-abutment: {failures} failures, timing missed at {' '.join(missed) or 'no corner'}, see {work}")
    sys.exit(1)
notches = "both notches free, " if notched else ""
print(f"PASS  check-abutment: pins meet, nothing overlaps, {notches}setup and hold met across the "
      f"shared edge at {', '.join(args.corners)}")
