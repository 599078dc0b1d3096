import argparse
import os

import klayout.db as db
import klayout.lay as lay

LAYER_COLORS = {
    "OUTLINE": 0x000000,
    "CELLS": 0x5070d0,
    "Metal5": 0xffa020,
    "TopMetal1": 0x20b0b0,
    "TopMetal2": 0xc0c020,
    "SPARES": 0xe02020,
    "SPARE_REACH": 0xe02020,
}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
# A spare list (flow/spare/spare_list.tcl) marks each spare cell, and each group's reach as a
# circle of --spare-radius um around the group's centre.
parser.add_argument("--spares")
parser.add_argument("--spare-radius", type=float, default=0.0)
args = parser.parse_args()

# LAYOUT FROM DEF AND LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths are taken relative to the DEF's folder unless absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "CELLS (100/0)"
config.produce_labels = False
config.macro_resolution_mode = 1
config.produce_lef_labels = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
top.flatten(True)

# The die area comes in on the cell outline layer too, and goes on its own frame layer.
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
frame = layout.layer(db.LayerInfo(101, 0, "OUTLINE"))
for shape in list(top.shapes(cells).each()):
    if shape.bbox().area() > 0.5 * top.bbox().area():
        top.shapes(frame).insert(shape.bbox())
        top.shapes(cells).erase(shape)

# SPARES
if args.spares:
    import csv
    import math

    spares = layout.layer(db.LayerInfo(102, 0, "SPARES"))
    reach = layout.layer(db.LayerInfo(103, 0, "SPARE_REACH"))
    groups = {}
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            box = db.DBox(float(row["x_min_um"]), float(row["y_min_um"]), float(row["x_max_um"]), float(row["y_max_um"]))
            # Spare cells are drawn 3 um larger all round, so that they show at the picture's scale.
            top.shapes(spares).insert(box.enlarged(3.0, 3.0))
            groups.setdefault(row["group"], []).append(box.center())
    if not groups:
        raise SystemExit(f"no spare in {args.spares}")
    if args.spare_radius > 0:
        for points in groups.values():
            x = sum(point.x for point in points) / len(points)
            y = sum(point.y for point in points) / len(points)
            circle = [db.DPoint(x + args.spare_radius * math.cos(2 * math.pi * k / 96),
                                y + args.spare_radius * math.sin(2 * math.pi * k / 96)) for k in range(97)]
            top.shapes(reach).insert(db.DPath(circle, 1.5))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source_name or ""
    base = name.split(".")[0]
    color = LAYER_COLORS.get(base, 0x909090)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = {"CELLS": 2, "OUTLINE": 1, "SPARES": 0, "SPARE_REACH": 0}.get(base, 5)
    node.visible = base in LAYER_COLORS and not name.endswith("LABEL")
    iterator.next()
view.zoom_fit()

box = top.bbox()
height = int(args.width * box.height() / max(box.width(), 1))
view.save_image(args.png_file, args.width, height)
