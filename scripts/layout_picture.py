# ==============================================================================
# layout_picture.py
# Shared steps of the KLayout pictures of a DEF
# ==============================================================================

import re
import sys
import types
import pya

# KLayout ends with status 0 and prints nothing when SystemExit carries a
# message, so the message goes to stderr and the status is given as a number.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    raise SystemExit(1)

def layers(source, predicate):
    return [index for index in source.layer_indexes() if predicate(source.get_info(index).name)]

# ------------------------------------------------------------------------------
# Placement only, no routing
# ------------------------------------------------------------------------------

def read_placement(def_file, lefs, blockages=False, pins=False):
    # Macro classes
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

    # Reader options
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_placement_blockages = blockages
    config.produce_pins = pins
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

    # Die area
    outline_layer = layers(source, lambda name: name == config.cell_outline_layer)[0]
    die = pya.Region(top.shapes(outline_layer)).bbox()

    # Vias of the special nets are instances as well and have no outline. A
    # component whose LEF is missing has none either, so the count is compared.
    with open(def_file) as stream:
        components = next(int(line.split()[1]) for line in stream if line.startswith("COMPONENTS "))

    instances = []
    outlined = 0
    for instance in top.each_inst():
        master = instance.cell
        box = master.bbox_per_layer(outline_layer)
        if box.empty():
            continue
        outlined += 1
        if master.name in spacers:
            continue
        instances.append((instance.property("name"), master.name, box.transformed(instance.cplx_trans)))

    if outlined != components:
        fail(f"{components - outlined} of {components} components have no LEF outline")

    # The reader options go out of scope here, so the layer names are copied.
    return types.SimpleNamespace(source=source, top=top, die=die, blocks=blocks, instances=instances,
                                 blockage_layer=config.placement_blockage_layer,
                                 pins_suffix=config.pins_suffix)

def notch_region(placement):
    notch = pya.Region()
    for index in layers(placement.source, lambda name: name == placement.blockage_layer):
        notch.insert(placement.top.shapes(index))
    return (notch & pya.Region(placement.die)).merged()

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# The built-in stroke font has capitals only, so every label shows in upper case.
generator = pya.TextGenerator.default_generator()

def lettering(text, height, x, y, align, dbu):
    region = generator.text(text, dbu, height * dbu / generator.dheight())
    box = region.bbox()
    left = {"left": x, "center": x - box.width() // 2, "right": x - box.width()}[align]
    return region.moved(left - box.left, y - box.center().y)

def macro_labels(macros_placed, height, dbu):
    labels = pya.Region()
    names = []
    for name, box in macros_placed:
        found = re.search(r"u_(e\d|c\d)\.", name)
        if found:
            names.append(found.group(1).upper())
            labels += lettering(names[-1], height, box.center().x, box.center().y, "center", dbu)

    expected = ["C0", "C1", "E0", "E1", "E2", "E3"]
    if sorted(names) != expected:
        fail(f"macro labels {' '.join(sorted(names)) or 'none'} "
             f"from {len(macros_placed)} macros, expected {' '.join(expected)}")
    return labels

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def save_picture(image, width, extent, styles, placement):
    picture = pya.Layout()
    picture.dbu = placement.source.dbu
    sheet = picture.create_cell(placement.top.name)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, True)

    # Layers in order, the last on top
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

    extent = extent.to_dtype(picture.dbu)
    width = int(width)
    height = int(width * extent.height() / extent.width())
    view.save_image_with_options(image, width, height, 0, 2, 0, extent, False)
