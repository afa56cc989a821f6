#!/usr/bin/env python3
"""Layout picture"""
# Run as: $PYTHON_EXE flow/layout_image.py LEVEL DEF PNG
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level, def_path, png_path = sys.argv[1:4]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width_px = 800
columns = 100


def setting(name):
    text = open(f"flow/{level}/level.tcl").read()
    return re.search(rf"^set {name} (.*)$", text, re.M).group(1).strip("{}").split()


# Collect the abstracts that the DEF places
macro_masters = setting("macro_masters")
block_lefs = [os.path.abspath(lef) for lef in setting("block_lefs")]
block_masters = [os.path.splitext(os.path.basename(lef))[0] for lef in block_lefs]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in macro_masters]
lefs += block_lefs

# Take each master's size from its LEF, since the reader leaves the cells
# without geometry here
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
        sizes[name] = (float(width), float(height))

# Read the placed DEF with its die area and placement blockages only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
for kind in ("routing", "special_routing", "pins", "lef_pins", "obstructions", "blockages", "via_geometry",
             "labels", "lef_labels", "fills", "regions"):
    setattr(config, f"produce_{kind}", False)
print(f"layout_image: reading {def_path} with {len(lefs)} LEF files", flush=True)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
die = db.Region(top.shapes(layout.find_layer("OUTLINE"))).bbox()
blockage_layer = layout.find_layer("PLACEMENT_BLK")
blockages = db.Region(top.shapes(blockage_layer)) if blockage_layer is not None else db.Region()

# Sort the instances into macros, partitions and standard cells, and sum
# the standard-cell area in square bins
bin_size = math.ceil(die.width() / columns)
rows = math.ceil(die.height() / bin_size)
area = [[0.0] * columns for _ in range(rows)]
macros = db.Region()
partitions = db.Region()
cells = 0
for inst in top.each_inst():
    name = inst.cell.name
    # Leave out the filler of a routed layout, which would read as full rows
    if name not in sizes or name.startswith("FILLER"):
        continue
    width, height = sizes[name]
    box = inst.trans * db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    if name in macro_masters:
        macros.insert(box)
    elif name in block_masters:
        partitions.insert(box)
    else:
        cells += 1
        center = box.center()
        column = min(columns - 1, max(0, (center.x - die.left) // bin_size))
        row = min(rows - 1, max(0, (center.y - die.bottom) // bin_size))
        area[row][column] += box.area()
print(f"layout_image: {cells} cells, {macros.count()} macros, {partitions.count()} partitions", flush=True)

# Draw on a fresh layout: one layer for each density step, then blocks
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
steps = [0.05, 0.25, 0.45, 0.65, 0.85]
step_colors = [0xfdf0c8, 0xf9cf7a, 0xf09a3e, 0xd9582b, 0x9c2418]
step_layers = [picture.layer(db.LayerInfo(100 + index, 0)) for index in range(len(steps))]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / bin_size ** 2
        index = sum(1 for step in steps if density >= step) - 1
        if index >= 0:
            left = die.left + column * bin_size
            bottom = die.bottom + row * bin_size
            canvas.shapes(step_layers[index]).insert(db.Box(left, bottom, left + bin_size, bottom + bin_size))
die_layer = picture.layer(db.LayerInfo(1, 0))
blockage_layer = picture.layer(db.LayerInfo(2, 0))
partition_layer = picture.layer(db.LayerInfo(3, 0))
macro_layer = picture.layer(db.LayerInfo(4, 0))
canvas.shapes(die_layer).insert(die)
canvas.shapes(blockage_layer).insert(blockages.merged())
canvas.shapes(partition_layer).insert(partitions)
canvas.shapes(macro_layer).insert(macros)

# Style the layers, bottom first
# Blockages go under the density, so that a cell left in the notch shows.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [(die_layer, 0xf4f4f4, 0x000000, 0), (blockage_layer, 0xbdbdbd, 0x606060, 5)]
styles += [(layer, color, color, 0) for layer, color in zip(step_layers, step_colors)]
styles += [
    (partition_layer, 0xc9d8ea, 0x2f4f7f, 0),
    (macro_layer, 0x3d6fb6, 0x1c3560, 0),
]
for layer, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.source_cellview = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# Save the whole die at the picture's width
view.max_hier()
margin = die.width() // 100
target = db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin).to_dtype(picture.dbu)
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(png_path, width_px, height_px, 1, 2, 0, target, False)
print(f"layout_image: {level} written to {png_path}, {width_px} x {height_px} px", flush=True)
