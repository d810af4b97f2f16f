"""GDS of the routed top: the DEF's wiring, the kit's cells and the partition's own GDS."""
import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech = db.Technology()
tech.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
# Relative paths would count from the DEF's folder, and the vias would be lost
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.read_lef_with_def = False
# Cells and the partition stay empty here and take their layout from GDS below
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# The partition's GDS brings its own copies of the kit's cells, which fill the same empty cells here
for path in os.environ["MACRO_GDS"].split():
    layout.read(os.path.abspath(path))

cells = db.Layout()
cells.read(os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
for cell in list(layout.each_cell()):
    if not cell.is_ghost_cell():
        continue
    source = cells.cell(cell.name)
    if source is None:
        continue
    cell.copy_tree(source)
    cell.ghost_cell = False

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"gds: no layout for {' '.join(sorted(set(missing)))}")
top.name = os.environ["DESIGN"]
layout.write(gds_path)
print(f"{gds_path}: top cell {top.name}, {layout.cells()} cells")
