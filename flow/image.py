"""Layout picture of a placed database, drawn by KLayout from its DEF and the LEF views."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
# Relative LEF paths would count from the DEF's folder
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Instances as filled boxes, cells and macros apart
cells = layout.layer(db.LayerInfo(1000, 0, "cells"))
macros = layout.layer(db.LayerInfo(1001, 0, "macros"))
for inst in top.each_inst():
    box = inst.bbox()
    if inst.cell.name.startswith("VIA") or box.empty():
        continue
    large = box.width() > 100 / layout.dbu
    top.shapes(macros if large else cells).insert(box)
view.add_missing_layers()

# Outlines, the upper supply straps and the pins; the rails and lower metals would hide them
shown = {"cells": 0x5070c0, "macros": 0x808080, "Metal5": 0x40a040, "TopMetal1": 0xd0a020, "TopMetal2": 0xc06030,
         "Metal2.PIN": 0xff3030, "Metal3.PIN": 0xff3030, "Metal4.PIN": 0xff3030, "Metal5.PIN": 0xff3030}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name in shown
    if name in shown:
        node.fill_color = shown[name]
        node.frame_color = shown[name]
        node.dither_pattern = 0 if name in ("cells", "macros") or name.endswith(".PIN") else 5
    layers.next()

view.max_hier()
view.zoom_fit()
die = top.dbbox()
width = 1600
view.save_image_with_options(png_path, width, int(width * die.height() / die.width()), 0, 0, 0, db.DBox(), False)
