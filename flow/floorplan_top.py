import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_util import env_float, env_list, matches, open_design, place_pins, signal_ports

level_dir = os.environ["LEVEL_DIR"]
tech, design = open_design(verilog=f"{level_dir}/synth.v")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = tech.getDB().findMaster("sg13g2_inv_1").getSite()
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

# Partitions by name, 2x2 about the cross: southwest, northwest, southeast, northeast
names = env_list("FLOOR_SITES")
orients = env_list("FLOOR_SITE_ORIENTS")
sites = [block.findInst(name) for name in names]
missing = [name for name, inst in zip(names, sites) if inst is None]
if missing:
    sys.exit(f"floorplan: no partition {' '.join(missing)}")
width = sites[0].getMaster().getWidth() / dbu
height = sites[0].getMaster().getHeight() / dbu

# The cross and the margin on the cells' grid, never wider than asked (cross) or narrower (margin)
# The horizontal arm's rows stand FLOOR_ARM_ROW_OFFSET (um) clear of the partitions above and below, so that its
# outer Metal1 rails lie inside the arm: whole rows, plus that offset on each side
arm_row_offset = env_float("FLOOR_ARM_ROW_OFFSET")
cross_x = math.floor(env_float("FLOOR_CROSS") / site_width) * site_width
cross_y = math.floor((env_float("FLOOR_CROSS") - 2 * arm_row_offset) / row_height) * row_height + 2 * arm_row_offset
margin_x = math.ceil(env_float("FLOOR_MARGIN") / site_width) * site_width
margin_y = math.ceil(env_float("FLOOR_MARGIN") / row_height) * row_height
core_width = 2 * width + cross_x
core_height = 2 * height + cross_y
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(f"die {die_width:.2f} x {die_height:.2f} um, cross {cross_x:.2f} x {cross_y:.2f} um")
design.evalTclString(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
                     f"-core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}} "
                     f"-site {site.getName()}")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {os.environ['TRACKS_X_PITCH']} "
                         f"-y_offset 0 -y_pitch {os.environ['TRACKS_Y_PITCH']}")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

corners = [(0, 0), (0, height + cross_y), (width + cross_x, 0), (width + cross_x, height + cross_y)]
for inst, orient, (x, y) in zip(sites, orients, corners):
    inst.setOrient(orient)
    inst.setLocation(int(round((margin_x + x) * dbu)), int(round((margin_y + y) * dbu)))
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} {orient} at {margin_x + x:.2f} {margin_y + y:.2f}")

# Rows from the horizontal arm upwards start FLOOR_ARM_ROW_OFFSET above the arm's lower edge and keep that grid up
# the north arm.
arm_y = margin_y + height
arm_bottom = int(round(arm_y * dbu))
core_top = int(round((margin_y + core_height) * dbu))
row_step = site.getHeight()
kept = [row for row in block.getRows() if row.getOrigin()[1] < arm_bottom]
top_row = max(kept, key=lambda row: row.getOrigin()[1])
if top_row.getOrigin()[1] + row_step != arm_bottom:
    sys.exit("floorplan: the south arm's rows do not end at the horizontal arm")
row_x = top_row.getOrigin()[0]
row_sites = top_row.getSiteCount()
# The south arm's last row goes too: its rail would lie 0.42 um from the arm's first rail, and the grid then drops
# the arm's first rail
for row in block.getRows():
    if row.getOrigin()[1] >= arm_bottom - row_step:
        odb.dbRow_destroy(row)
y = arm_bottom + int(round(arm_row_offset * dbu))
index = 0
while y + row_step <= core_top:
    odb.dbRow_create(block, f"ROW_ARM_{index}", site, row_x, y, "R0" if index % 2 == 0 else "MX", "HORIZONTAL",
                     row_sites, site.getWidth())
    y += row_step
    index += 1
print(f"{index} rows from the horizontal arm north, {arm_row_offset:.2f} um above its lower edge")

# Top logic in the cross only: no rows under the partitions. FLOOR_ROW_HALO_Y (um) also takes the rows that touch a
# partition's long edge: their outer Metal1 rails lie on the partition's edge, where the grid can put no via stack,
# so they were fed only from the cross's centre and dropped 107 mV at the arm's far end (record
# "inishmore_ra route 2"), and half their width ran into the partition's obstruction
# FLOOR_ROW_HALO_X (um) keeps the rows of the vertical arm back from the partitions' sides, whose cells' wells stand
# only 0.96 um inside the partition's outline: rows that touched the outline put the wells closer than the kit's
# NWell and nBuLay spacing (NW.b1, NBL.c and NBL.d, 936 each along the arm, record "inishmore_ra route 2")
design.evalTclString(f"cut_rows -halo_width_x {env_float('FLOOR_ROW_HALO_X')} "
                     f"-halo_width_y {env_float('FLOOR_ROW_HALO_Y')}")

# The core stays the array's outline: taken from the rows, it would end 0.84 um below the upper partitions, whose
# rows run on the arm's grid
block.setCoreArea(odb.Rect(int(round(margin_x * dbu)), int(round(margin_y * dbu)),
                           int(round((margin_x + core_width) * dbu)), int(round((margin_y + core_height) * dbu))))

# Clock at the southwest corner, fail stream at the west end of the horizontal arm, the rest at the
# south end of the vertical arm
ports = signal_ports(block)
west = [name for name in ports if matches(name, env_list("PINS_WEST")) and name != "clk"]
south = [name for name in ports if matches(name, env_list("PINS_SOUTH"))]
arm_x = margin_x + width
place_pins(block, ["clk"], "west", 0, margin_y, env_list("PINS_WEST_LAYERS")[:1])
place_pins(block, west, "west", arm_y, arm_y + cross_y, env_list("PINS_WEST_LAYERS"))
place_pins(block, south, "south", arm_x, arm_x + cross_x, env_list("PINS_SOUTH_LAYERS"))
loose = [name for name in ports if name not in west + south + ["clk"]]
if loose:
    sys.exit(f"floorplan: no edge for {' '.join(loose)}")

design.writeDb(f"{level_dir}/floorplan.odb")
