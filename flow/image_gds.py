"""Picture of a routed level from its GDS: the routing metals over the macros, without the cells. With a window
(X0 Y0 X1 Y1 in um) it draws that part with the cells' active, poly and Metal1 too."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]
window = [float(value) for value in sys.argv[3:7]]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.add_missing_layers()

# Layer and datatype of the drawn routing metals in the kit's map
shown = {(10, 0): 0x3060d0, (30, 0): 0x30a040, (50, 0): 0xd08020, (67, 0): 0xc03060, (126, 0): 0x808080}

# Cells in a window: active, poly and Metal1
if window:
    shown.update({(1, 0): 0x60c060, (5, 0): 0xd04040, (8, 0): 0x4040a0})
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in shown
    if key in shown:
        node.fill_color = shown[key]
        node.frame_color = shown[key]
        node.dither_pattern = 0 if key == (126, 0) else 1
    layers.next()

view.max_hier()
if window:
    box = db.DBox(*window)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
width = 1600
view.save_image_with_options(png_path, width, int(width * box.height() / box.width()), 0, 0, 0, box if window else db.DBox(), False)
