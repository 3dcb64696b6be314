#!/usr/bin/env python3
# ==============================================================================
# check_layout.py
# TopMetal2, outline and TM2.bR checks of GDS and LEF
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

TOP_METAL2 = 134
TOP_VIA2 = 133
BOUNDARY = (189, 4)
WIDE = 5.0
SPACING = 5.0
RUN_LENGTH = 50.0
LISTED = 10

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", help="final DEF, by default beside the GDS")
parser.add_argument("--settings", default="flow/floorplan_settings.tcl")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
args = parser.parse_args()
def_file = args.def_file or os.path.splitext(args.gds)[0] + ".def"

failures = 0
for required in (args.gds, args.lef, args.settings, def_file):
    if not os.path.exists(required):
        print(f"FAIL  check-layout: {required} is missing")
        sys.exit(1)


def verdict(passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {message}")
    failures += not passed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return " ".join(f"{value:.2f}" for value in box)


# ------------------------------------------------------------------------------
# LEF outline
# ------------------------------------------------------------------------------

settings = open(args.settings).read()
outline_kind = re.search(r"^\s*set\s+outline_kind\s+(\S+)", settings, re.M)
if not outline_kind or outline_kind.group(1) not in ("notched", "rectangle"):
    print(f"FAIL  check-layout: {args.settings} sets no outline_kind of notched or rectangle")
    sys.exit(1)
notched = outline_kind.group(1) == "notched"

lef = open(args.lef).read()
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef).groups())
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
layers = {}
layer = None
for line in (obstructions.group(1) if obstructions else "").splitlines():
    if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
        layer = match.group(1)
    elif match := re.match(r"\s*(RECT|POLYGON)\s+([^;]+);", line):
        values = [float(value) for value in match.group(2).split()]
        xs, ys = values[0::2], values[1::2]
        layers.setdefault(layer, []).append((match.group(1), values, (min(xs), min(ys), max(xs), max(ys))))


# Die area and placement blockages of the DEF, in um
def def_floorplan(path):
    units = 1000
    die = None
    boxes = []
    in_blockages = False
    for line in open(path):
        if match := re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
            units = int(match.group(1))
        elif match := re.match(r"DIEAREA\s+([^;]*);", line):
            die = [int(value) / units for value in re.findall(r"-?\d+", match.group(1))]
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith(("END BLOCKAGES", "SPECIALNETS", "NETS")):
            break
        elif in_blockages and (match := re.search(r"PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)):
            boxes.append(tuple(int(value) / units for value in match.groups()))
    return die, boxes


def at_north_east(box):
    return abs(box[2] - width) < 1e-3 and abs(box[3] - height) < 1e-3


die_area, placement_blockages = def_floorplan(def_file)

if notched:
    outline = [shape for shape in layers.get("OVERLAP", []) if shape[0] == "POLYGON"]
    if not outline:
        print(f"FAIL  {args.lef} states no outline polygon on OVERLAP, so the notch is unknown")
        sys.exit(1)
    points = list(zip(outline[0][1][0::2], outline[0][1][1::2]))
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        print(f"FAIL  the LEF outline has {len(inner)} inner corners, one notch corner expected")
        sys.exit(1)
    notch = (inner[0][0], inner[0][1], width, height)

    # The notch must hold the planned share of the outline
    width_part = float(re.search(r"set\s+notch_width_part\s+(\S+)", settings).group(1))
    height_part = float(re.search(r"set\s+notch_height_part\s+(\S+)", settings).group(1))
    planned = (width * (1 - width_part), height * (1 - height_part), width, height)
    verdict(notch[0] <= planned[0] and notch[1] <= planned[1],
            f"LEF notch {corners(notch)} um covers the planned "
            f"{100 * width_part:.0f}% x {100 * height_part:.0f}% from {planned[0]:.2f} {planned[1]:.2f}")

    # The LEF must hand the top the whole placement blockage of the floorplan,
    # not the routing obstructions, which stand back from it.
    blockage = None
    for box in placement_blockages:
        if at_north_east(box):
            blockage = box
    if blockage is None:
        verdict(False, f"{def_file} has no placement blockage at the north-east corner, so the LEF notch is unconfirmed")
    else:
        verdict(max(abs(a - b) for a, b in zip(notch, blockage)) < 1e-3,
                f"LEF notch {corners(notch)} um is the floorplan's placement blockage {corners(blockage)} um")
else:
    # A plain rectangle states one OVERLAP shape with the four corners of SIZE
    outline = layers.get("OVERLAP", [])
    size_corners = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
    found = []
    if len(outline) == 1 and outline[0][0] == "RECT":
        box = outline[0][2]
        found = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]
    elif len(outline) == 1:
        values = outline[0][1]
        found = list(zip(values[0::2], values[1::2]))
    matched = len(found) == 4 and all(any(abs(x - corner[0]) < 1e-3 and abs(y - corner[1]) < 1e-3
                                          for x, y in found) for corner in size_corners)
    stated = " ".join(f"RECT {corners(box)}" if shape_kind == "RECT"
                      else f"POLYGON of {len(values) // 2} corners within {corners(box)}"
                      for shape_kind, values, box in outline) or "nothing"
    verdict(matched, f"LEF outline on OVERLAP is the SIZE {width:.2f} x {height:.2f} um: {stated}")

    # The DEF's die must be the same rectangle, with no notch blockage
    die_box = None
    if die_area and len(die_area) in (4, 8):
        die_box = (min(die_area[0::2]), min(die_area[1::2]), max(die_area[0::2]), max(die_area[1::2]))
    verdict(die_box is not None and max(abs(a - b) for a, b in zip(die_box, (0.0, 0.0, width, height))) < 1e-3,
            f"DEF die area {corners(die_box) if die_box else 'not a rectangle'} um "
            f"is the LEF SIZE {width:.2f} x {height:.2f} um")
    corner_blockages = [box for box in placement_blockages if at_north_east(box)]
    verdict(not corner_blockages, f"no placement blockage at the north-east corner of {def_file} "
            + " ".join(corners(box) for box in corner_blockages))

# ------------------------------------------------------------------------------
# LEF obstructions and pins
# ------------------------------------------------------------------------------

lef_pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S)
if notched:
    in_notch = sorted({name for name, shapes in layers.items() if name != "OVERLAP"
                       for _, _, box in shapes if overlaps(box, notch)})
    verdict(not in_notch, f"no LEF obstruction in the notch {' '.join(in_notch)}")
top_layers = [name for name in ("TopVia2", "TopMetal2") if name in layers]
verdict(not top_layers, f"no LEF obstruction on TopVia2 or TopMetal2 {' '.join(top_layers)}")

if notched:
    pins_in_notch = []
    for name, pin in lef_pins:
        for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin):
            if overlaps(tuple(map(float, rect)), notch):
                pins_in_notch.append(name)
        if re.search(r"LAYER\s+Top(Metal2|Via2)\b", pin):
            pins_in_notch.append(f"{name} on TopMetal2")
    verdict(not pins_in_notch, f"no LEF pin in the notch or on TopMetal2 {' '.join(sorted(set(pins_in_notch))[:5])}")
else:
    # No pin on the north edge
    pins_north = sorted({name for name, pin in lef_pins
                         for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)
                         if float(rect[3]) >= height - 1e-3})
    verdict(not pins_north, f"no LEF pin on the north edge y = {height:.2f} um, {len(pins_north)} found "
            f"{' '.join(pins_north[:5])}")
    pins_top = sorted(name for name, pin in lef_pins if re.search(r"LAYER\s+Top(Metal2|Via2)\b", pin))
    verdict(not pins_top, f"no LEF pin on TopVia2 or TopMetal2 {' '.join(pins_top[:5])}")

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
print(f"INFO  {args.gds}: top cell {top.name}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

names = {}
if os.path.exists(args.layers):
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", open(args.layers).read()):
        names.setdefault(source, name)


def layer_name(info):
    source = f"{info.layer}/{info.datatype}"
    return f"{names[source]} {source}" if source in names else source


def each_shape(index, box=None):
    shapes = top.begin_shapes_rec(index) if box is None else top.begin_shapes_rec_overlapping(index, box)
    while not shapes.at_end():
        yield shapes
        shapes.next()


# Nothing on TopMetal2 or TopVia2, any datatype, labels included
drawn = {TOP_METAL2: 0, TOP_VIA2: 0}
for index in layout.layer_indexes():
    number = layout.get_info(index).layer
    if number in drawn:
        drawn[number] += sum(1 for _ in each_shape(index))
verdict(not any(drawn.values()),
        f"{drawn[TOP_METAL2]} TopMetal2 and {drawn[TOP_VIA2]} TopVia2 shapes in the GDS (none allowed)")

if notched:
    # Nothing drawn in the notch
    # Every layer and datatype is searched through the whole hierarchy, the cells
    # and SRAM layouts included. Depth is how far the shape reaches past the
    # notch's west or south edge, whichever is less.
    notch_box = db.DBox(*notch).to_itype(dbu)
    notch_region = db.Region(notch_box)
    findings = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shapes in each_shape(index, notch_box):
            shape = shapes.shape()
            cell = layout.cell(shapes.cell_index()).name
            if shape.is_text():
                point = db.Point() + shape.text.transformed(shapes.trans()).trans.disp
                if not (notch_box.left < point.x < notch_box.right and notch_box.bottom < point.y < notch_box.top):
                    continue
                reach = db.Box(point, point)
                description = f"text '{shape.text_string}' at {point.to_dtype(dbu)}"
            else:
                polygon = shape.polygon
                if polygon is None:
                    continue
                polygon = polygon.transformed(shapes.trans())
                inside = db.Region(polygon) & notch_region
                if inside.is_empty():
                    continue
                reach = inside.bbox()
                if (info.layer, info.datatype) == BOUNDARY and shapes.cell_index() == top.cell_index() \
                        and polygon.bbox() == top.bbox():
                    print(f"INFO  die boundary {layer_name(info)} {polygon.bbox().to_dtype(dbu)} of {cell} "
                          "is the rectangular outline that the LEF SIZE also gives, not a drawn shape")
                    continue
                kind = "path" if shape.is_path() else "box" if shape.is_box() else "polygon"
                description = f"{kind} {polygon.bbox().to_dtype(dbu)}"
            depth = min(reach.right - notch_box.left, reach.top - notch_box.bottom) * dbu
            findings.setdefault(layer_name(info), []).append((depth, f"{description} in {cell}"))

    for name, found in sorted(findings.items(), key=lambda item: -max(item[1])[0]):
        found.sort(key=lambda finding: -finding[0])
        plural = "s" if len(found) > 1 else ""
        print(f"FAIL  notch: {name}, {len(found)} shape{plural}, deepest {found[0][0]:.3f} um: {found[0][1]}")
        for depth, description in found[1:LISTED]:
            print(f"          {depth:.3f} um deep: {description}")
        if len(found) > LISTED:
            print(f"          and {len(found) - LISTED} more on {name}")
    count = sum(len(found) for found in findings.values())
    deepest = max((max(found)[0], name) for name, found in findings.items()) if findings else (0.0, "")
    verdict(not findings, f"nothing drawn in the notch {corners(notch)} um: {count} shapes on {len(findings)} layers"
            + (f", deepest {deepest[0]:.3f} um on {deepest[1]}" if findings else ""))

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and both
# run side by side over more than 50 um
top_metal2 = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOP_METAL2:
        top_metal2.insert(db.Region(top.begin_shapes_rec(index)))
merged = top_metal2.merged()
half = round(WIDE / 2 / dbu)
wide = merged.sized(-half - 1).sized(half + 1) & merged
pairs = merged.space_check(round(SPACING / dbu), False, db.Metrics.Projection, None, round(RUN_LENGTH / dbu) + 1)
close = [pair for pair in pairs.each()
         if not db.Edges([pair.first]).interacting(wide).is_empty()
         or not db.Edges([pair.second]).interacting(wide).is_empty()]
verdict(not close, f"TM2.bR: {merged.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE:g} um, "
        f"{len(close)} pairs closer than {SPACING:g} um over {RUN_LENGTH:g} um")

if failures:
    print(f"FAIL  check-layout: {failures} failures")
    sys.exit(1)
print("PASS  check-layout")
