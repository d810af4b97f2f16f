"""Channels between the four partitions and the places of the top's own cells.

Usage: openroad -python -exit checks/floorplan_targets.py REPORT CHANNEL_MAX_UM DATABASE [LEF...]
A DEF database is read with the LEF files given after it.
"""
import os
import sys

from openroad import Design, Tech

report_path, channel_max, database = sys.argv[1], float(sys.argv[2]), sys.argv[3]
tech = Tech()
if database.endswith(".def"):
    for lef in sys.argv[4:]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(database)
else:
    design = Design(tech)
    design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def check(good, text):
    lines.append(("PASS " if good else "FAIL ") + text)


partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "ra_site"]
check(len(partitions) == 4, f"{len(partitions)} partitions placed, 4 expected")
if len(partitions) == 4:
    # Corners of the 2x2 array by the partitions' centres
    centre_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in partitions) / 4
    centre_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in partitions) / 4
    place = {}
    for inst in partitions:
        box = inst.getBBox()
        corner = ("north" if box.yMin() + box.yMax() > 2 * centre_y else "south") + \
                 ("east" if box.xMin() + box.xMax() > 2 * centre_x else "west")
        place[corner] = box
    check(len(place) == 4, f"one partition in each corner of the array ({' '.join(sorted(place))})")

    if len(place) == 4:
        for west, east in (("southwest", "southeast"), ("northwest", "northeast")):
            gap = (place[east].xMin() - place[west].xMax()) / dbu
            check(0 < gap <= channel_max, f"channel {west} to {east} {gap:.2f} um, at most {channel_max}")
        for south, north in (("southwest", "northwest"), ("southeast", "northeast")):
            gap = (place[north].yMin() - place[south].yMax()) / dbu
            check(0 < gap <= channel_max, f"channel {south} to {north} {gap:.2f} um, at most {channel_max}")

        # The cross: both arms, from the core's edge to edge
        core = block.getCoreArea()
        arms = [(place["southwest"].xMax(), core.yMin(), place["southeast"].xMin(), core.yMax()),
                (core.xMin(), place["southwest"].yMax(), core.xMax(), place["northwest"].yMin())]
        outside = {}
        cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
        for inst in cells:
            box = inst.getBBox()
            if not any(x0 <= box.xMin() and y0 <= box.yMin() and box.xMax() <= x1 and box.yMax() <= y1 for x0, y0, x1, y1 in arms):
                master = inst.getMaster().getName()
                outside.setdefault(master, []).append(inst.getName())
        count = sum(len(names) for names in outside.values())
        check(count == 0, f"top cells in the cross: {count} of {len(cells)} outside")
        for master, names in sorted(outside.items(), key=lambda entry: -len(entry[1]))[:10]:
            lines.append(f"     {len(names)} {master} outside, such as {' '.join(names[:3])}")

failed = sum(line.startswith("FAIL") for line in lines)
lines.append(f"{failed} failed")
with open(report_path, "w") as stream:
    stream.write(f"Floorplan of {database}\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
sys.stdout.flush()
os._exit(1 if failed else 0)
