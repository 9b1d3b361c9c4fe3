#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: die, cells, taps, macros, keep-outs, pins and the top straps."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# read the DEF with its LEF masters, placement only
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(lef) for lef in args.lefs]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_pins = True
config.pin_property_name = 1
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_blockages = False
config.produce_placement_blockages = True
config.create_other_layers = True
options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
dbu = source.dbu

# master sizes from the LEFs, since the reader draws no outline for a master
sizes = {}
for lef in args.lefs:
    with open(lef) as file:
        text = file.read()
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# a flat picture: one layer per kind of object
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {
    "die": picture.layer(1, 0, "die"),
    "blockage": picture.layer(2, 0, "blockage"),
    "cell": picture.layer(3, 0, "cell"),
    "tap": picture.layer(4, 0, "tap"),
    "macro": picture.layer(5, 0, "macro"),
    "strap": picture.layer(6, 0, "strap"),
    "pin": picture.layer(7, 0, "pin"),
}

outline = source.find_layer(1000, 0)
die = top.bbox()
if outline is not None and not top.shapes(outline).is_empty():
    die = db.Region(top.shapes(outline)).bbox()
canvas.shapes(layers["die"]).insert(die)

blockage = next((index for index in source.layer_indexes() if source.get_info(index).name == "PLACEMENT_BLK"), None)
if blockage is not None:
    canvas.shapes(layers["blockage"]).insert(db.Region(top.begin_shapes_rec(blockage)).merged())

for inst in top.each_inst():
    master = source.cell(inst.cell_index)
    name = master.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = inst.trans * db.Box(0, 0, round(width / dbu), round(height / dbu))
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "tap" if name.startswith("TAPCELL") else None
    elif box.width() * dbu > 10.0:
        kind = "macro"
    else:
        kind = "cell"
    if kind:
        canvas.shapes(layers[kind]).insert(box)

# pins and the upper straps from the DEF's own layers
for index in source.layer_indexes():
    info = source.get_info(index)
    name = info.name or ""
    if name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            if shape.property(1) in ("VDD", "VSS"):
                continue
            box = shape.bbox()
            # stretch pins into the die so that they show at this scale
            canvas.shapes(layers["pin"]).insert(box.enlarged(int(0.8 / dbu), int(0.8 / dbu)))
    elif name == "M9":
        canvas.shapes(layers["strap"]).insert(db.Region(top.begin_shapes_rec(index)).merged())

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
styles = {
    "die": ("#000000", "#ffffff", 1, 0),
    "blockage": ("#c8c8c8", "#e6e6e6", 1, 0),
    "cell": ("#2f6db5", "#2f6db5", 0, 1),
    "tap": ("#8a8a8a", "#8a8a8a", 0, 1),
    "macro": ("#8c3b12", "#e8b48f", 1, 0),
    "strap": ("#9acd32", "#9acd32", 0, 0),
    "pin": ("#d01010", "#d01010", 0, 1),
}
view.clear_layers()
for kind in ("die", "blockage", "macro", "strap", "cell", "tap", "pin"):
    frame, fill, width, solid = styles[kind]
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(kind) + 1}/0"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0 if solid or kind in ("macro", "blockage") else 1
    if kind == "strap":
        props.dither_pattern = 3
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = die.to_dtype(dbu).enlarged(2.0, 2.0)
height = int(args.width * box.height() / box.width())
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
