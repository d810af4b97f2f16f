import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_util import env_float, env_list, matches, natural_key, open_design, place_pins, scan_candidates, signal_ports

level_dir = os.environ["LEVEL_DIR"]
tech, design = open_design(verilog=f"{level_dir}/synth.v")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = tech.getDB().findMaster("sg13g2_inv_1").getSite()

# Area after scan replacement
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in cells) / dbu**2
scan_growth = sum(twin.getArea() - inst.getMaster().getArea()
                  for inst, twin in scan_candidates(block, env_list("SCAN_EXCLUDE"))) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2
print(f"cells {len(cells)}, {cell_area:.0f} um2, scan adds {scan_growth:.0f} um2; macros {len(macros)}, {macro_area:.0f} um2")

# Core from utilization and aspect, long side horizontal. Utilization is the final layout's, as sign-off
# reports it, so the allowance covers what placement, the clock tree and repair add to the cells.
utilization = env_float("FLOOR_UTILIZATION") / 100
aspect = env_float("FLOOR_ASPECT")
final_area = (cell_area + scan_growth) * (1 + env_float("FLOOR_FINAL_GROWTH") / 100)
core_area = (final_area + macro_area) / utilization
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu
height = round(math.sqrt(core_area / aspect) / row_height) * row_height
width = round(height * aspect / site_width) * site_width
print(f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2")

# A margin of one row keeps the rails at the core's edge inside the die; the die stays on the row grid
margin_x = env_float("FLOOR_CORE_MARGIN_X")
margin_y = env_float("FLOOR_CORE_MARGIN_Y")
design.evalTclString(f"initialize_floorplan -die_area {{0 0 {width + 2 * margin_x} {height + 2 * margin_y}}} "
                     f"-core_area {{{margin_x} {margin_y} {width + margin_x} {height + margin_y}}} "
                     f"-site {site.getName()}")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {os.environ['TRACKS_X_PITCH']} "
                         f"-y_offset 0 -y_pitch {os.environ['TRACKS_Y_PITCH']}")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# Macro strips: south strip pins face north, north strip pins face south, both packed from the west on
# the site grid
halo = int(env_float("FLOOR_MACRO_HALO") * dbu)
core = block.getCoreArea()


def strip(masters, orient, south):
    members = [inst for inst in macros if inst.getMaster().getName() in masters]
    members.sort(key=lambda inst: (masters.index(inst.getMaster().getName()), natural_key(inst.getName())))
    x = core.xMin()
    end = x
    for inst in members:
        master = inst.getMaster()
        y = core.yMin() if south else core.yMax() - master.getHeight()
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        inst.setHalo(halo, halo, halo, halo, False)
        print(f"{inst.getName()} {master.getName()} {orient} at {x / dbu:.2f} {y / dbu:.2f}")
        end = x + master.getWidth()
        x = -(-(end + halo) // site.getWidth()) * site.getWidth()
    return members, end


south, south_end = strip(env_list("FLOOR_SOUTH_MACROS"), os.environ["FLOOR_SOUTH_ORIENT"], True)
north, north_end = strip(env_list("FLOOR_NORTH_MACROS"), os.environ["FLOOR_NORTH_ORIENT"], False)
unplaced = [inst.getName() for inst in macros if inst not in south + north]
if unplaced:
    sys.exit(f"floorplan: no strip for {' '.join(unplaced)}")
opening = (core.xMax() - north_end) / dbu
print(f"opening at the northeast corner {opening:.1f} um")
if south_end > core.xMax() or opening < env_float("FLOOR_OPENING"):
    sys.exit(f"floorplan: the strips don't fit ({south_end / dbu:.1f} um south, {opening:.1f} um opening)")

# No rows under the macros and their keep-outs
design.evalTclString(f"cut_rows -halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

# Clock and top-level ports on the north edge inside the opening, link and scan ports on the east edge beside it
ports = signal_ports(block)
east = [name for name in ports if matches(name, env_list("PINS_EAST"))]
north_ports = [name for name in ports if name not in east and matches(name, env_list("PINS_NORTH"))]
north_ports.remove("clk")
north_ports.insert(len(north_ports) // 2, "clk")
strip_height = max(inst.getMaster().getHeight() for inst in north) / dbu
place_pins(block, north_ports, "north", north_end / dbu + halo / dbu, core.xMax() / dbu - halo / dbu,
           env_list("PINS_NORTH_LAYERS"))
place_pins(block, east, "east", core.yMax() / dbu - strip_height, core.yMax() / dbu - halo / dbu,
           env_list("PINS_EAST_LAYERS"))

design.writeDb(f"{level_dir}/floorplan.odb")
