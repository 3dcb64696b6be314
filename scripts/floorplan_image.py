# ==============================================================================
# floorplan_image.py
# Floorplan picture of a DEF through KLayout
# ==============================================================================

import re
import sys
import pya

# ------------------------------------------------------------------------------
# Macro classes from the LEF files
# ------------------------------------------------------------------------------

blocks = set()
spacers = set()
for lef in lefs.split():
    with open(lef) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        kind = found.group(1).split() if found else []
        if kind[:1] == ["BLOCK"]:
            blocks.add(name)
        elif kind[:2] == ["CORE", "SPACER"]:
            spacers.add(name)

# ------------------------------------------------------------------------------
# Placement only, no routing
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = "name"
config.pin_property_name = "name"

# The reader warns once for every DEF layer left out above.
source = pya.Layout()
verbosity = pya.Logger.verbosity
pya.Logger.set_verbosity(-1)
source.read(def_file, options)
pya.Logger.set_verbosity(verbosity)
top = source.top_cell()

def layers(predicate):
    return [index for index in source.layer_indexes() if predicate(source.get_info(index).name)]

outline_layer = layers(lambda name: name == config.cell_outline_layer)[0]
die = pya.Region(top.shapes(outline_layer)).bbox()

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

# Vias of the special nets are instances as well and have no outline. A
# component whose LEF is missing has none either, so the count is compared.
with open(def_file) as stream:
    components = next(int(line.split()[1]) for line in stream if line.startswith("COMPONENTS "))

cells = pya.Region()
macros = pya.Region()
blocks_placed = []
outlined = 0
for instance in top.each_inst():
    master = instance.cell
    box = master.bbox_per_layer(outline_layer)
    if box.empty():
        continue
    outlined += 1
    if master.name in spacers:
        continue
    box = box.transformed(instance.cplx_trans)
    if master.name in blocks:
        macros.insert(box)
        blocks_placed.append((instance.property("name"), box))
    else:
        cells.insert(box)

if outlined != components:
    raise RuntimeError(f"{components - outlined} of {components} components have no LEF outline")

cells.merge()
macros.merge()

# ------------------------------------------------------------------------------
# Notch and pins
# ------------------------------------------------------------------------------

notch = pya.Region()
for index in layers(lambda name: name == config.placement_blockage_layer):
    notch.insert(top.shapes(index))
notch = (notch & pya.Region(die)).merged()

# Power pins are straps inside the core, so only pins on the die edge are marked.
# Every marker is drawn outward across the edge because the real pins are too
# small to show at this scale.
length = die.width() // 80
thickness = die.width() // 1000
pins = pya.Region()
edge_pins = []
for index in layers(lambda name: name.endswith(config.pins_suffix)):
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

# KLayout ends with status 0 and prints nothing when SystemExit carries a
# message, so the message goes to stderr and the status is given as a number.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    raise SystemExit(1)

# Text
# The built-in stroke font has capitals only, so every label shows in upper case.
generator = pya.TextGenerator.default_generator()
size = die.width() // 60
gap = size // 3

def lettering(text, height, x, y, align):
    region = generator.text(text, source.dbu, height * source.dbu / generator.dheight())
    box = region.bbox()
    left = {"left": x, "center": x - box.width() // 2, "right": x - box.width()}[align]
    return region.moved(left - box.left, y - box.center().y)

labels = pya.Region()

# SRAM macros
macro_labels = []
for name, box in blocks_placed:
    found = re.search(r"u_(e\d|c\d)\.", name)
    if found:
        macro_labels.append(found.group(1).upper())
        labels += lettering(macro_labels[-1], 2 * size, box.center().x, box.center().y, "center")

expected = ["C0", "C1", "E0", "E1", "E2", "E3"]
if sorted(macro_labels) != expected:
    fail(f"macro labels {' '.join(sorted(macro_labels)) or 'none'} "
         f"from {len(blocks_placed)} macros, expected {' '.join(expected)}")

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
        labels += lettering(text, size, die.left + length, middle, "left")
    elif side == "east":
        labels += lettering(text, size, die.right - length, middle, "right")
    elif side == "south":
        labels += lettering(text, size, middle, row - size // 2, "center")
        row -= size + gap

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
sheet = picture.create_cell(top.name)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)

#        region   fill       frame      pattern  width
styles = [(core,   0xf2f2f2, 0x303030, 0,       2),
          (notch,  0xb03030, 0xb03030, 5,       2),
          (cells,  0xa9c8e8, 0xa9c8e8, 0,       0),
          (macros, 0xd9822b, 0x7a4410, 0,       1),
          (pins,   0x1a1a1a, 0x1a1a1a, 0,       0),
          (labels, 0x1a1a1a, 0x1a1a1a, 0,       0)]

for number, (region, fill, frame, pattern, line) in enumerate(styles):
    index = picture.layer(number + 1, 0)
    sheet.shapes(index).insert(region)
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

view.max_hier()

margin = length * 2
extent = (die.enlarged(margin, margin) + labels.bbox().enlarged(margin // 2, margin // 2)).to_dtype(picture.dbu)
width = int(width)
height = int(width * extent.height() / extent.width())
view.save_image_with_options(image, width, height, 0, 2, 0, extent, False)
