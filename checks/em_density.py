"""DC current density of the supply grid against the technology LEF's DCCURRENTDENSITY limits.

Usage: openroad -python -exit checks/em_density.py REPORT TECH_LEF IR_FOLDER DATABASE [LEF...]
The grid analysis writes one NET.current.csv a supply net into IR_FOLDER, in amperes, with a row for each
segment between two nodes. A segment on one layer is a wire, and its current is taken over the width of the
strap that holds both nodes (mA per um). A segment between two layers belongs to the nearest via of that pair,
and the via's current is split over its cuts (mA per cut, the kit's unit for cut layers).
"""
import csv
import glob
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

report_path, tech_lef, folder, database = sys.argv[1:5]
lines = []
failures = 0


def finish():
    lines.append(f"{failures} failed")
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.stdout.flush()
    os._exit(1 if failures else 0)


files = sorted(glob.glob(f"{folder}/*.current.csv"))
if not files or not os.path.isfile(database):
    lines.append(f"FAIL report missing: {'no *.current.csv in ' + folder if not files else database}")
    failures += 1
    finish()

# Limits by layer, and which layers are cuts
limits, cuts, order = {}, set(), []
with open(tech_lef) as stream:
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", stream.read(), re.S | re.M):
        average = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
        if average:
            limits[name] = float(average[1])
        if re.search(r"TYPE\s+CUT", body):
            cuts.add(name)
        order.append(name)

tech = Tech()
if database.endswith(".def"):
    for lef in sys.argv[5:]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(database)
else:
    design = Design(tech)
    design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
BUCKET = 50.0


def cut_between(lower, upper):
    """The cut layer between two routing layers, from the LEF's order."""
    first, second = sorted((order.index(lower), order.index(upper)))
    between = [layer for layer in order[first + 1:second] if layer in cuts]
    return between[0] if len(between) == 1 else None


for path in files:
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        lines.append(f"FAIL {net_name}: no such net in {database}")
        failures += 1
        continue

    # Straps by layer and vias by cut layer, bucketed on a 50 um grid
    straps, vias = {}, {}
    for wire in net.getSWires():
        for box in wire.getWires():
            rectangle = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if box.isVia():
                shapes = box.getViaBoxes([])
                for layer in {shape.getTechLayer().getName() for shape in shapes} & cuts:
                    count = sum(shape.getTechLayer().getName() == layer for shape in shapes)
                    key = (layer, int((rectangle[0] + rectangle[2]) / 2 // BUCKET), int((rectangle[1] + rectangle[3]) / 2 // BUCKET))
                    vias.setdefault(key, []).append((rectangle, count))
            else:
                layer = box.getTechLayer().getName()
                for i in range(int(rectangle[0] // BUCKET), int(rectangle[2] // BUCKET) + 1):
                    for j in range(int(rectangle[1] // BUCKET), int(rectangle[3] // BUCKET) + 1):
                        straps.setdefault((layer, i, j), []).append(rectangle)

    worst = {}
    via_current = {}
    via_cuts = {}
    unmatched = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            low, x0, y0, high, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
            amperes = abs(float(row[6]))
            if low == high:
                candidates = straps.get((low, int((x0 + x1) / 2 // BUCKET), int((y0 + y1) / 2 // BUCKET)), [])
                holding = [box for box in candidates if box[0] <= min(x0, x1) and max(x0, x1) <= box[2]
                           and box[1] <= min(y0, y1) and max(y0, y1) <= box[3]]
                if not holding:
                    unmatched[low] = unmatched.get(low, 0) + 1
                    continue
                along_x = abs(x1 - x0) >= abs(y1 - y0)
                width = max((box[3] - box[1]) if along_x else (box[2] - box[0]) for box in holding)
                density = 1e3 * amperes / width
                place = f"{low} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide"
                if density > worst.get(low, (0, ""))[0]:
                    worst[low] = (density, place)
            else:
                layer = cut_between(low, high)
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                i, j = int(middle[0] // BUCKET), int(middle[1] // BUCKET)
                near = [via for di in (-1, 0, 1) for dj in (-1, 0, 1) for via in vias.get((layer, i + di, j + dj), [])]
                if not near:
                    unmatched[f"{low}-{high}"] = unmatched.get(f"{low}-{high}", 0) + 1
                    continue
                rectangle, count = min(near, key=lambda via: math.dist(middle, (
                    (via[0][0] + via[0][2]) / 2, (via[0][1] + via[0][3]) / 2)))
                via_current[(layer, rectangle)] = via_current.get((layer, rectangle), 0) + amperes
                via_cuts[(layer, rectangle)] = count

    for (layer, rectangle), amperes in via_current.items():
        count = via_cuts[(layer, rectangle)]
        density = 1e3 * amperes / max(count, 1)
        if density > worst.get(layer, (0, ""))[0]:
            worst[layer] = (density, f"{layer} at ({rectangle[0]:g}, {rectangle[1]:g}), {count} cuts")

    if unmatched:
        lines.append(f"     {net_name}: {sum(unmatched.values())} segments on no strap or via of the net, not judged: "
                     + ", ".join(f"{count} {layer}" for layer, count in sorted(unmatched.items())))
    if not worst:
        lines.append(f"FAIL {net_name}: no segment judged")
        failures += 1
    for layer, (density, place) in sorted(worst.items(), key=lambda entry: order.index(entry[0])):
        unit = "mA per cut" if layer in cuts else "mA/um"
        limit = limits.get(layer)
        good = limit is not None and density <= limit
        failures += not good
        lines.append(f"{'PASS' if good else 'FAIL'} {net_name} {layer}: {density:.3g} {unit} at {place}, at most {limit}")

finish()
