# ==============================================================================
# eco_image.py
# Picture of a metal-only change through KLayout
# ==============================================================================

import csv
import os
import re
import sys
import pya

# KLayout leaves the folder of the script off the module path.
sys.path.insert(0, os.path.dirname(__file__))
from layout_picture import fail, lettering, macro_labels, notch_region, read_placement, save_picture

# ------------------------------------------------------------------------------
# Nets whose wires differ
# ------------------------------------------------------------------------------

def net_texts(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";"):
                nets[name] = " ".join(lines)
    if not nets:
        fail(f"no NETS section in {path}")
    return nets

before = net_texts(start_def)
after = net_texts(def_file)
changed = sorted(name for name, text in after.items() if before.get(name) != text)
if not changed:
    fail(f"no net of {def_file} differs from {start_def}")

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

# A point is ( x y ) or ( x y extension ), and * repeats the last value.
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
statement = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)(.*?)(?=\+ ROUTED|\+ FIXED|\+ COVER|NEW|\+ USE|\+ SOURCE|;|$)")

wires = {}
segments = 0
for name in changed:
    for layer, rest in statement.findall(after[name]):
        rest = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", "", rest)
        points = []
        for x, y in point.findall(rest):
            last = points[-1] if points else None
            if (x == "*" or y == "*") and last is None:
                fail(f"net {name}: a route starts with *")
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            wires.setdefault(layer, []).append((start, end))
            segments += 1

if segments == 0:
    fail(f"no routed segment in the {len(changed)} changed nets")

# ------------------------------------------------------------------------------
# Placement and spares in use
# ------------------------------------------------------------------------------

placement = read_placement(def_file, lefs, blockages=True)
source = placement.source
die = placement.die

with open(spare_map) as stream:
    rows = [row for row in csv.reader(line for line in stream if not line.startswith("#"))]
header = rows[0]
if "name" not in header or "state" not in header:
    fail(f"{spare_map} has no name and state columns")
state = {row[header.index("name")]: row[header.index("state")] for row in rows[1:]}
if not any(value == "in use" for value in state.values()):
    fail(f"{spare_map} marks no spare in use")

size = die.width() // 60
gap = size // 3

# Small cells are drawn as squares of a few pixels so that each shows.
mark = die.width() // 400
cells = pya.Region()
macros = pya.Region()
in_use = pya.Region()
free = pya.Region()
blocks_placed = []
found = 0
for name, master, box in placement.instances:
    if master in placement.blocks:
        macros.insert(box)
        blocks_placed.append((name, box))
    elif name in state:
        centre = box.center()
        square = pya.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark)
        (in_use if state[name] == "in use" else free).insert(square)
        found += 1
    else:
        cells.insert(box)

used = sum(1 for value in state.values() if value == "in use")
if found != len(state):
    fail(f"{len(state) - found} spares of {spare_map} are not placed in {def_file}")
cells.merge()
macros.merge()
notch = notch_region(placement)
core = pya.Region(die) - notch

# ------------------------------------------------------------------------------
# Wires by layer
# ------------------------------------------------------------------------------

layer_colours = {"Metal1": 0x0067a5, "Metal2": 0x008856, "Metal3": 0xbe0032,
                 "Metal4": 0x875692, "Metal5": 0xf38400, "TopMetal1": 0x654522}
unknown = sorted(set(wires) - set(layer_colours))
if unknown:
    fail(f"no colour for layer {' '.join(unknown)}")

wire_width = die.width() // 500
drawn = {}
for layer, pairs in wires.items():
    region = pya.Region()
    for (x1, y1), (x2, y2) in pairs:
        region.insert(pya.Path([pya.Point(x1, y1), pya.Point(x2, y2)], wire_width, wire_width // 2, wire_width // 2))
    drawn[layer] = region.merged()

# ------------------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------------------

labels = macro_labels(blocks_placed, 2 * size, source.dbu)

legend = [("spares in use", in_use, 0xf3c300, used),
          ("free spares", free, 0x606060, len(state) - used)]
legend += [(f"{layer} segments", drawn[layer], layer_colours[layer], len(wires[layer]))
           for layer in layer_colours if layer in drawn]

swatches = []
columns = 3
pitch = die.width() // columns
for number, (text, region, fill, count) in enumerate(legend):
    x = die.left + (number % columns) * pitch
    y = die.bottom - 2 * size - (number // columns) * (size + 2 * gap)
    swatch = pya.Region(pya.Box(x, y - size // 2, x + size, y + size // 2))
    swatches.append((swatch, fill))
    labels += lettering(f"{text:<16}{count:>5}", size, x + size + 2 * gap, y, "left", source.dbu)

title = die.bottom - 2 * size - ((len(legend) - 1) // columns) * (size + 2 * gap) - 3 * size
labels += lettering(f"{len(changed)} nets routed again", size, die.left, title, "left", source.dbu)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

#          region   fill      frame     pattern  width
styles = [(core,    0xf2f2f2, 0x303030, 0,       2),
          (notch,   0xb03030, 0xb03030, 5,       2),
          (cells,   0xdcdcdc, 0xdcdcdc, 0,       0),
          (macros,  0xd9822b, 0x7a4410, 0,       1),
          (free,    0x606060, 0x606060, 0,       0)]
styles += [(drawn[layer], layer_colours[layer], layer_colours[layer], 0, 0)
           for layer in layer_colours if layer in drawn]
styles += [(in_use, 0xf3c300, 0x1a1a1a, 0, 1),
           (labels, 0x1a1a1a, 0x1a1a1a, 0, 0)]
styles += [(swatch, fill, 0x1a1a1a, 0, 1) for swatch, fill in swatches]

extent = (die + core.bbox() + labels.bbox()).enlarged(size, size)
save_picture(image, width, extent, styles, placement)

print(f"{image}: {used} spares in use, {len(changed)} nets routed again, "
      f"{segments} segments on {' '.join(sorted(wires))}")
