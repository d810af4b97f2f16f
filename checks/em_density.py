"""DC current density of the supply grid against the technology LEF's DCCURRENTDENSITY limits.

Usage: openroad -python -exit checks/em_density.py REPORT TECH_LEF IR_FOLDER DATABASE [LEF...]
The grid analysis writes one NET.current.csv a supply net into IR_FOLDER, in amperes, with a row for each segment
between two nodes. The net's shapes are its special wires and vias, its port shapes and the pin shapes of the cells
and macros on it. A segment on one layer is judged against the union of those shapes on that layer: a straight one
over the narrowest cross-section along it, a slanted one, which the analysis draws from a pin's node to a nearby
node, over the narrower of the shapes under its two ends (mA per um). A segment between two layers belongs to the
nearest via of that pair that lies on the shapes under both of its ends, and the via's current is split over its
cuts (mA per cut, the kit's unit for cut layers). A segment that lies off the net's shapes, wholly or in part, fails
the check.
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
BUCKET = 5.0
# Node coordinates come rounded to 0.1 nm; a database unit is 0.5 nm at most
SNAP = 0.001


def cut_between(lower, upper):
    """The cut layer between two routing layers, from the LEF's order."""
    if lower not in order or upper not in order:
        return None
    first, second = sorted((order.index(lower), order.index(upper)))
    between = [layer for layer in order[first + 1:second] if layer in cuts]
    return between[0] if len(between) == 1 else None


def buckets(x0, y0, x1, y1, margin=0.0):
    return [(i, j) for i in range(int((min(x0, x1) - margin) // BUCKET), int((max(x0, x1) + margin) // BUCKET) + 1)
            for j in range(int((min(y0, y1) - margin) // BUCKET), int((max(y0, y1) + margin) // BUCKET) + 1)]


def near(table, layer, x0, y0, x1, y1):
    """Entries of a bucketed table on one layer around a segment or point, each once."""
    found = {}
    for key in buckets(x0, y0, x1, y1, SNAP):
        for entry in table.get((layer,) + key, []):
            found[id(entry)] = entry
    return list(found.values())


def cross_section(shapes, x0, y0, x1, y1):
    """Narrowest width of the union of the shapes along a straight segment, or None where a stretch of it lies on
    no shape. A shape's width counts as its smaller side, so a crossing strap never widens a rail."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    start, end = sorted((x0, x1) if along_x else (y0, y1))
    level = y0 if along_x else x0
    spans = []
    for box in shapes:
        low, high = (box[0], box[2]) if along_x else (box[1], box[3])
        side_low, side_high = (box[1], box[3]) if along_x else (box[0], box[2])
        if side_low - SNAP <= level <= side_high + SNAP and low - SNAP <= end and start <= high + SNAP:
            spans.append((max(low, start), min(high, end), min(box[2] - box[0], box[3] - box[1])))
    if not spans:
        return None
    points = sorted({start, end} | {span[0] for span in spans} | {span[1] for span in spans})
    points = [point for point in points if start <= point <= end]
    narrowest = math.inf
    for left, right in zip(points, points[1:]):
        if right - left <= SNAP:
            continue
        covering = [span[2] for span in spans if span[0] - SNAP <= left and right <= span[1] + SNAP]
        if not covering:
            return None
        narrowest = min(narrowest, max(covering))
    if narrowest == math.inf:
        # a segment shorter than the snap: the widest shape under its middle
        covering = [span[2] for span in spans]
        narrowest = max(covering)
    return narrowest



def touches(box, x, y):
    return box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def end_width(shapes, layer, x, y):
    """Width of the widest shape under a point, its smaller side, or None off every shape."""
    under = [min(box[2] - box[0], box[3] - box[1]) for box in near(shapes, layer, x, y, x, y) if touches(box, x, y)]
    return max(under) if under else None


for path in files:
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        lines.append(f"FAIL {net_name}: no such net in {database}")
        failures += 1
        continue

    # Shapes by layer and vias by cut layer, bucketed on a 5 um grid; a via's metal counts as a shape of its layer
    shapes, vias = {}, {}

    def add_shape(layer, part):
        for key in buckets(*part):
            shapes.setdefault((layer,) + key, []).append(part)

    for wire in net.getSWires():
        for box in wire.getWires():
            boxes = box.getViaBoxes([]) if box.isVia() else [box]
            rectangle = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if box.isVia():
                for layer in {shape.getTechLayer().getName() for shape in boxes} & cuts:
                    count = sum(shape.getTechLayer().getName() == layer for shape in boxes)
                    for key in buckets(*rectangle):
                        vias.setdefault((layer,) + key, []).append((rectangle, count))
            for shape in boxes:
                layer = shape.getTechLayer().getName()
                if layer not in cuts:
                    add_shape(layer, (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add_shape(box.getTechLayer().getName(), (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() in cuts:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / dbu for corner in corners)
                ys = sorted(corner.y() / dbu for corner in corners)
                add_shape(box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]))

    worst, judged, unplaced, first_unplaced = {}, {}, {}, {}
    via_current, via_cuts = {}, {}
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            low, x0, y0, high, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
            amperes = abs(float(row[6]))
            if low == high:
                layer = low
                candidates = near(shapes, layer, x0, y0, x1, y1)
                if min(abs(x1 - x0), abs(y1 - y0)) <= SNAP:
                    width = cross_section(candidates, x0, y0, x1, y1)
                else:
                    width = min(end_width(shapes, layer, x0, y0), end_width(shapes, layer, x1, y1), key=lambda w: w or 0)
                if not width:
                    unplaced[layer] = unplaced.get(layer, 0) + 1
                    first_unplaced.setdefault(layer, f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                judged[layer] = judged.get(layer, 0) + 1
                density = 1e3 * amperes / width
                place = f"{layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide"
                if density > worst.get(layer, (-1, ""))[0]:
                    worst[layer] = (density, place)
            else:
                # The grid analysis joins a via to a nearby node of each layer, which may lie beside it. The via must
                # lie on the shapes under both ends.
                layer = cut_between(low, high)
                lower = [box for box in near(shapes, low, x0, y0, x0, y0) if touches(box, x0, y0)]
                upper = [box for box in near(shapes, high, x1, y1, x1, y1) if touches(box, x1, y1)]
                under = [via for via in near(vias, layer, x0 - BUCKET, y0 - BUCKET, x1 + BUCKET, y1 + BUCKET)
                         if any(overlaps(via[0], box) for box in lower) and any(overlaps(via[0], box) for box in upper)] \
                    if layer else []
                if not under:
                    name = layer or f"{low}-{high}"
                    unplaced[name] = unplaced.get(name, 0) + 1
                    first_unplaced.setdefault(name, f"({x0:g}, {y0:g}) {low} to ({x1:g}, {y1:g}) {high}")
                    continue
                judged[layer] = judged.get(layer, 0) + 1
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                rectangle, count = min(under, key=lambda via: math.dist(middle, (
                    (via[0][0] + via[0][2]) / 2, (via[0][1] + via[0][3]) / 2)))
                via_current[(layer, rectangle)] = via_current.get((layer, rectangle), 0) + amperes
                via_cuts[(layer, rectangle)] = count

    for (layer, rectangle), amperes in via_current.items():
        count = via_cuts[(layer, rectangle)]
        density = 1e3 * amperes / max(count, 1)
        if density > worst.get(layer, (-1, ""))[0]:
            worst[layer] = (density, f"{layer} at ({rectangle[0]:g}, {rectangle[1]:g}), {count} cuts")

    if not worst and not unplaced:
        lines.append(f"FAIL {net_name}: no segment in {path}")
        failures += 1
    rank = lambda name: order.index(name) if name in order else len(order)
    for layer in sorted(set(worst) | set(unplaced), key=rank):
        count = f"{judged.get(layer, 0)} judged, {unplaced.get(layer, 0)} off the shapes"
        if layer in unplaced:
            failures += 1
            lines.append(f"FAIL {net_name} {layer}: {unplaced[layer]} segments off the net's shapes, "
                         f"first {first_unplaced[layer]} ({count})")
        if layer in worst:
            density, place = worst[layer]
            unit = "mA per cut" if layer in cuts else "mA/um"
            limit = limits.get(layer)
            good = limit is not None and density <= limit
            failures += not good
            lines.append(f"{'PASS' if good else 'FAIL'} {net_name} {layer}: {density:.3g} {unit} at {place}, "
                         f"at most {limit} ({count})")

finish()
