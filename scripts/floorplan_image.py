# ==============================================================================
# floorplan_image.py
# Floorplan picture of a DEF through KLayout
# ==============================================================================

import os
import re
import sys
import pya

# KLayout leaves the folder of the script off the module path.
sys.path.insert(0, os.path.dirname(__file__))
from layout_picture import fail, layers, lettering, macro_labels, notch_region, read_placement, save_picture

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

placement = read_placement(def_file, lefs, blockages=True, pins=True)
source = placement.source
top = placement.top
die = placement.die

cells = pya.Region()
macros = pya.Region()
blocks_placed = []
for name, master, box in placement.instances:
    if master in placement.blocks:
        macros.insert(box)
        blocks_placed.append((name, box))
    else:
        cells.insert(box)

cells.merge()
macros.merge()

# ------------------------------------------------------------------------------
# Notch and pins
# ------------------------------------------------------------------------------

notch = notch_region(placement)

# Power pins are straps inside the core, so only pins on the die edge are marked.
# Every marker is drawn outward across the edge because the real pins are too
# small to show at this scale.
length = die.width() // 80
thickness = die.width() // 1000
pins = pya.Region()
edge_pins = []
for index in layers(source, lambda name: name.endswith(placement.pins_suffix)):
    for shape in top.shapes(index).each():
        box = shape.bbox()
        center = box.center()
        name = shape.property("name")
        if box.left <= die.left:
            pins.insert(pya.Box(die.left - length, center.y - thickness, die.left + length // 3, center.y + thickness))
            edge_pins.append(("west", name, center.y))
        elif box.right >= die.right:
            pins.insert(pya.Box(die.right - length // 3, center.y - thickness, die.right + length, center.y + thickness))
            edge_pins.append(("east", name, center.y))
        elif box.bottom <= die.bottom:
            pins.insert(pya.Box(center.x - thickness, die.bottom - length, center.x + thickness, die.bottom + length // 3))
            edge_pins.append(("south", name, center.x))
        elif box.top >= die.top:
            pins.insert(pya.Box(center.x - thickness, die.top - length // 3, center.x + thickness, die.top + length))
            edge_pins.append(("north", name, center.x))

core = pya.Region(die) - notch

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

size = die.width() // 60
gap = size // 3

# SRAM macros
labels = macro_labels(blocks_placed, 2 * size, source.dbu)

# Pin groups
# A pin belongs to the first group that matches it, so the clock and reset
# of the AXI4-Lite port are taken before the s_axi_ pattern. The south edge
# groups are interleaved, so each gets its own row below the die.
pin_groups = [("west",  r"",                                      "LLR and decoded-bit chains in"),
              ("east",  r"",                                      "chains out"),
              ("south", r"(clk|rst_n|s_axi_aclk|s_axi_aresetn)$", "clocks, resets"),
              ("south", r"(scan_|test_mode$)",                    "scan"),
              ("south", r"s_axi_",                                "AXI4-Lite")]

grouped = set()
row = die.bottom - length - gap
for side, pattern, text in pin_groups:
    members = [(name, position) for edge, name, position in edge_pins
               if edge == side and name not in grouped and re.match(pattern, name)]
    if not members:
        fail(f"no pins on the {side} edge for the label '{text}'")
    grouped.update(name for name, position in members)
    low = min(position for name, position in members)
    high = max(position for name, position in members)
    middle = (low + high) // 2

    if side == "west":
        labels += lettering(text, size, die.left + length, middle, "left", source.dbu)
    elif side == "east":
        labels += lettering(text, size, die.right - length, middle, "right", source.dbu)
    elif side == "south":
        labels += lettering(text, size, middle, row - size // 2, "center", source.dbu)
        row -= size + gap

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

#        region   fill       frame      pattern  width
styles = [(core,   0xf2f2f2, 0x303030, 0,       2),
          (notch,  0xb03030, 0xb03030, 5,       2),
          (cells,  0xa9c8e8, 0xa9c8e8, 0,       0),
          (macros, 0xd9822b, 0x7a4410, 0,       1),
          (pins,   0x1a1a1a, 0x1a1a1a, 0,       0),
          (labels, 0x1a1a1a, 0x1a1a1a, 0,       0)]

margin = length * 2
extent = die.enlarged(margin, margin) + labels.bbox().enlarged(margin // 2, margin // 2)
save_picture(image, width, extent, styles, placement)
