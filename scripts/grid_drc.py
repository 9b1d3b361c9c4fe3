#!/usr/bin/env python3
"""Check the supply wiring of a DEF alone against the cut spacing rules of the flow's KLayout deck."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds")
parser.add_argument("tech_lef")
parser.add_argument("deck")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="clip to this box, um")
args = parser.parse_args()

layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
cuts = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(args.tech_lef)]
config.produce_cell_outlines = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.create_other_layers = False
config.special_routing_suffix = ""
config.special_routing_datatype = 0
config.via_geometry_suffix = ""
config.via_geometry_datatype = 0
mapping = db.LayerMap()
for logical, (name, number) in enumerate(sorted(list(layers.items()) + list(cuts.items()))):
    mapping.map(db.LayerInfo(name), logical, db.LayerInfo(number, 0))
config.layer_map = mapping
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
save = db.SaveLayoutOptions()
if args.window:
    box = db.DBox(*args.window).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    clipped.name = top.name + "_window"
    save.select_cell(clipped.cell_index())
    top = clipped
layout.write(args.gds, save)

# the deck's plain cut spacing rules: vN.space(D.nm[, metric]).output("NAME", ...)
with open(args.deck) as file:
    deck = file.read()
rules = re.findall(r'^v([1-8])\.space\((\d+)\.nm(?:, (euclidian|projection))?\)\.output\("([^"]+)"', deck, re.M)
if not rules:
    sys.exit("no cut spacing rules found in " + args.deck)
metrics = {"euclidian": db.Metrics.Euclidian, "projection": db.Metrics.Projection, "": db.Metrics.Euclidian}
total = 0
for level, space, metric, name in rules:
    index = layout.find_layer(cuts["V" + level], 0)
    if index is None:
        print("%s: no V%s shapes" % (name, level))
        continue
    region = db.Region(top.begin_shapes_rec(index))
    markers = region.space_check(int(round(int(space) / 1000.0 / layout.dbu)), False, metrics[metric])
    count = markers.count()
    total += count
    first = ""
    if count:
        edge = next(iter(markers.each())).first
        first = " first at (%.3f, %.3f)" % (edge.p1.x * layout.dbu, edge.p1.y * layout.dbu)
    print("%s: %d V%s cuts, %d markers%s" % (name, region.count(), level, count, first))
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    counts[str(info)] = shapes
print("grid shapes by layer:", ", ".join("%s %d" % item for item in sorted(counts.items())))
if not counts:
    sys.exit("no supply shapes read from " + args.def_file)
print("grid cut spacing: %d markers" % total)
if total:
    sys.exit(1)
