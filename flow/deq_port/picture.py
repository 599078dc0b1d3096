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
}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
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
    node.dither_pattern = {"CELLS": 2, "OUTLINE": 1}.get(base, 5)
    node.visible = base in LAYER_COLORS and not name.endswith("LABEL")
    iterator.next()
view.zoom_fit()

box = top.bbox()
height = int(args.width * box.height() / max(box.width(), 1))
view.save_image(args.png_file, args.width, height)
