# ==============================================================================
# spare_image.py
# Spare cell picture of a DEF through KLayout
# ==============================================================================

import os
import re
import sys
import pya

# KLayout leaves the folder of the script off the module path.
sys.path.insert(0, os.path.dirname(__file__))
from layout_picture import fail, lettering, macro_labels, notch_region, read_placement, save_picture

# ------------------------------------------------------------------------------
# Spare cells, macros and the rest
# ------------------------------------------------------------------------------

placement = read_placement(def_file, lefs, blockages=True)
source = placement.source
die = placement.die

spare_name = re.compile(r"spare_([a-z][a-z0-9_]*)_(\d{2})_(\d+)")

spares = []
cells = pya.Region()
macros = pya.Region()
blocks_placed = []
for name, master, box in placement.instances:
    if master in placement.blocks:
        macros.insert(box)
        blocks_placed.append((name, box))
    elif name.startswith("spare_"):
        found = spare_name.fullmatch(name)
        if not found:
            fail(f"spare cell {name} does not follow spare_<kind>_<cluster>_<index>")
        spares.append((found.group(1), found.group(2), box))
    else:
        cells.insert(box)

if not spares:
    fail(f"no spare_* cells in {def_file}")

cells.merge()
macros.merge()
notch = notch_region(placement)
core = pya.Region(die) - notch

# ------------------------------------------------------------------------------
# Kinds and clusters
# ------------------------------------------------------------------------------

# Kelly's colours of maximum contrast without white and black, in his order,
# so that kinds next to each other in the legend differ most.
palette = [0xf3c300, 0x875692, 0xf38400, 0xa1caf1, 0xbe0032, 0xc2b280, 0x848482,
           0x008856, 0xe68fac, 0x0067a5, 0xf99379, 0x604e97, 0xf6a600, 0xb3446c,
           0xdcd300, 0x882d17, 0x8db600, 0x654522, 0xe25822, 0x2b3d26]

kinds = sorted({kind for kind, cluster, box in spares})
if len(kinds) > len(palette):
    fail(f"{len(kinds)} kinds of spare cell and only {len(palette)} colours")

# Counts by kind and cluster
counts = {kind: 0 for kind in kinds}
placed = {kind: pya.Region() for kind in kinds}
drawn = {kind: pya.Region() for kind in kinds}
members = {}
for kind, cluster, box in spares:
    counts[kind] += 1
    placed[kind].insert(box)
    members.setdefault(cluster, []).append((kind, box))

clusters = sorted(members)
outlines = {cluster: pya.Region([box for kind, box in members[cluster]]).bbox() for cluster in clusters}

# ------------------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------------------

size = die.width() // 60
gap = size // 3

# SRAM macros
labels = macro_labels(blocks_placed, 2 * size, source.dbu)

# Cluster boxes and numbers
boxes = pya.Region()
for cluster in clusters:
    box = outlines[cluster].enlarged(size // 2, size // 2)
    boxes.insert(box)
    labels += lettering(cluster, size, box.center().x, box.top + gap + size // 2, "center", source.dbu)

# Legend rows
columns = 3
pitch = die.width() // columns
for number, kind in enumerate(kinds):
    x = die.left + (number % columns) * pitch
    y = die.bottom - 2 * size - (number // columns) * (size + 2 * gap)
    drawn[kind].insert(pya.Box(x, y - size // 2, x + size, y + size // 2))
    labels += lettering(f"{kind:<15}{counts[kind]:>5}", size, x + size + 2 * gap, y, "left", source.dbu)

# ------------------------------------------------------------------------------
# Enlarged cluster
# ------------------------------------------------------------------------------

# Cluster with the most kinds
chosen = min(clusters, key=lambda cluster: (-len({kind for kind, box in members[cluster]}), cluster))
outline = outlines[chosen]
window = outline.enlarged(outline.width() // 20, outline.width() // 20)
scale = die.width() / window.width()

# Title
title = die.bottom - 2 * size - ((len(kinds) - 1) // columns) * (size + 2 * gap) - 3 * size
dimensions = f"{outline.width() * source.dbu:.0f} x {outline.height() * source.dbu:.0f} um"
labels += lettering(f"cluster {chosen}, {dimensions}", size, die.left, title, "left", source.dbu)

# Window and its cells
inset_top = title - size
transform = pya.ICplxTrans(scale, 0, False, round(die.left - window.left * scale),
                           round(inset_top - window.top * scale))
core += pya.Region(window).transformed(transform)
cells += (cells & pya.Region(window)).transformed(transform)
for kind, box in members[chosen]:
    drawn[kind].insert(pya.Region(box).transformed(transform))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# A frame would hide the colour of cells this small on the whole die, so
# only the enlarged cells and the swatches get one.
#          region  fill      frame     pattern  width
styles = [(core,   0xf2f2f2, 0x303030, 0,       2),
          (notch,  0xb03030, 0xb03030, 5,       2),
          (cells,  0xdcdcdc, 0xdcdcdc, 0,       0),
          (macros, 0xd9822b, 0x7a4410, 0,       1),
          (boxes,  0xffffff, 0x1a1a1a, 1,       2),
          (labels, 0x1a1a1a, 0x1a1a1a, 0,       0)]
styles += [(placed[kind], fill, fill, 0, 0) for kind, fill in zip(kinds, palette)]
styles += [(drawn[kind], fill, 0x1a1a1a, 0, 1) for kind, fill in zip(kinds, palette)]

extent = (die + core.bbox() + labels.bbox()).enlarged(size, size)
save_picture(image, width, extent, styles, placement)

print(f"{image}: {len(spares)} spare cells of {len(kinds)} kinds in {len(clusters)} clusters, "
      f"cluster {chosen} enlarged")
