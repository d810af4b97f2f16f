"""GDS of a routed level: its DEF through the kit's layer map, with the kit's cell and macro layouts merged in."""
import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
# Relative LEF paths would count from the DEF's folder, and vias would then be lost with only a warning
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.map_file = os.path.abspath(os.environ["KLAYOUT_MAP"])
config.dbu = 0.001

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top cell {top.name}, {len(list(top.each_inst()))} instances")

# Replace each cell's LEF abstract by its layout
abstract = {layout.cell(index).name for index in top.called_cells() if not layout.cell(index).name.startswith("VIA")}
replaced = set()
for gds in os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split():
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        if cell.name not in abstract or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)
missing = sorted(abstract - replaced)
if missing:
    sys.exit(f"gds: no layout for {' '.join(missing)}")
print(f"cells from the kit's layouts: {len(replaced)}")

layout.write(gds_path)
