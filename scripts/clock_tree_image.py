# ==============================================================================
# clock_tree_image.py
# Clock-tree picture of a DEF through KLayout
# ==============================================================================

import os
import sys
import pya

# KLayout leaves the folder of the script off the module path.
sys.path.insert(0, os.path.dirname(__file__))
from layout_picture import fail, lettering, macro_labels, read_placement, save_picture

# ------------------------------------------------------------------------------
# Clock-tree cells, macros and the rest
# ------------------------------------------------------------------------------

placement = read_placement(def_file, lefs)
source = placement.source
die = placement.die

tree_prefixes = ("clkbuf_", "clock_split", "delaybuf_", "sram_clock_", "axi_clock_delay")
gate_cells    = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")

#           cell             fill
legend = [("sg13g2_buf_2",   0x2ca02c),
          ("sg13g2_buf_4",   0x1f6fd0),
          ("sg13g2_buf_8",   0xff8c00),
          ("sg13g2_buf_16",  0xd62728),
          ("sg13g2_slgcp_1", 0x8e24aa),
          ("sg13g2_lgcp_1",  0x8e24aa)]

# The smallest buffers are only a few pixels wide in the picture, so every
# tree cell is drawn as a square of fixed size centred on its outline.
marker = int(12 / source.dbu)

counts = {cell: 0 for cell, fill in legend}
colours = dict(legend)
markers = {fill: pya.Region() for fill in colours.values()}
cells = pya.Region()
macros = pya.Region()
blocks_placed = []
for name, master, box in placement.instances:
    if master in placement.blocks:
        macros.insert(box)
        blocks_placed.append((name, box))
    elif master in gate_cells or (name.startswith(tree_prefixes) and master.startswith("sg13g2_buf_")):
        if master not in counts:
            fail(f"clock-tree buffer {name} is {master}, which has no colour in the legend")
        counts[master] += 1
        markers[colours[master]].insert(pya.Box(box.center(), box.center()).enlarged(marker // 2, marker // 2))
    else:
        cells.insert(box)

buffers = sum(count for cell, count in counts.items() if cell not in gate_cells)
if buffers == 0:
    fail(f"no sg13g2_buf_* named {', '.join(tree_prefixes)} in {def_file}")

cells.merge()
macros.merge()

# ------------------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------------------

size = die.width() // 60
gap = size // 3

# SRAM macros
labels = macro_labels(blocks_placed, 2 * size, source.dbu)

# Legend rows
# Each swatch goes into the region of its own markers, so it takes their
# colour. Three entries fill a row below the die.
columns = 3
pitch = die.width() // columns
for number, (cell, fill) in enumerate(legend):
    x = die.left + (number % columns) * pitch
    y = die.bottom - 2 * size - (number // columns) * (size + 2 * gap)
    markers[fill].insert(pya.Box(x, y - size // 2, x + size, y + size // 2))
    labels += lettering(f"{cell:<15}{counts[cell]:>5}", size, x + size + 2 * gap, y, "left", source.dbu)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

#          region           fill      frame     pattern  width
styles = [(pya.Region(die), 0xffffff, 0x303030, 0,       2),
          (cells,           0xe6e6e6, 0xe6e6e6, 0,       0),
          (macros,          0xe8dcc4, 0x8a7350, 0,       1),
          (labels,          0x1a1a1a, 0x1a1a1a, 0,       0)]
styles += [(region, fill, 0x1a1a1a, 0, 1) for fill, region in markers.items()]

margin = size
extent = (die + labels.bbox()).enlarged(margin, margin)
save_picture(image, width, extent, styles, placement)

print(f"{image}: " + ", ".join(f"{counts[cell]} {cell}" for cell, fill in legend))
