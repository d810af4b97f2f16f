"""Antenna result of one layout, from the strict deck's report database.

Usage: python3 checks/antenna_report.py RESULT.txt REPORT.lyrdb LABEL
       openroad -python -exit checks/antenna_report.py RESULT.txt REPORT.lyrdb LABEL LAYOUT.odb

With the layout's database, each gate is named by the instance that holds it.

Every gate that an Ant rule reports is a miss, with its cumulative ratio. The deck's last rule must be among the
report's categories, so that a run that stopped early fails. Exit status 1 on any miss or unread report.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

result_path, report_path, label = sys.argv[1:4]
database_path = sys.argv[4] if len(sys.argv) > 4 else None
lines = []
failed = False


def fail(text):
    global failed
    failed = True
    lines.append(f"FAIL {label} {text}")


try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    root = None
    fail(f"report not read: {error}")

if root is not None:
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"(\d+(?:\.\d+)?)\.?$", description.strip())
        limits[name.strip("'")] = float(match.group(1)) if match and name.startswith("Ant.") else None
    if "Ant.i" not in limits or not any(name.startswith("Ant.b_") for name in limits):
        fail(f"report incomplete: {len(limits)} categories, the deck's last rule Ant.i missing")

    # Ratio property of each cumulative step, as the deck names them
    step_ratios = {"Metal1": "m1_ratio", "Via1": "sum_v1"}
    for short, layer in (("m2", "Metal2"), ("m3", "Metal3"), ("m4", "Metal4"), ("m5", "Metal5"), ("tm1", "TopMetal1"),
                         ("tm2", "TopMetal2")):
        step_ratios[layer] = f"sum_m1_{short}"
    for short, layer in (("v2", "Via2"), ("v3", "Via3"), ("v4", "Via4"), ("tv1", "TopVia1"), ("tv2", "TopVia2")):
        step_ratios[layer] = f"sum_v1_{short}"

    # Gates by rule: Ant.b_Metal2 and Ant.b_Metal3 name the same gate when its ratio is over on both
    gates = defaultdict(dict)
    unread = 0
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            unread += 1
            continue
        points = [tuple(map(float, point.split(","))) for point in polygon[len("polygon: ("):-1].split(";")]
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = ratios.get(step_ratios.get(layer), float("nan"))
        rule = category.split("_")[0]
        key = (rule, cell, x, y)
        entry = gates[key]
        entry.setdefault("layers", []).append(layer)
        entry["ratio"] = max(entry.get("ratio", 0.0), ratio)
        entry["limit"] = limits.get(category)
        entry["multiplicity"] = int(item.findtext("multiplicity") or 1)
    if unread:
        fail(f"{unread} items without a gate polygon")

    # Instances under the gates, from the layout's database
    holders = {}
    if database_path and gates:
        import odb

        database = odb.dbDatabase.create()
        odb.read_db(database, database_path)
        block = database.getChip().getBlock()
        units = block.getDbUnitsPerMicron()
        points = {(cell, x, y) for _, cell, x, y in gates}
        for instance in block.getInsts():
            box = instance.getBBox()
            for cell, x, y in points:
                if box.xMin() <= x * units <= box.xMax() and box.yMin() <= y * units <= box.yMax():
                    holders[(cell, x, y)] = f"{instance.getName()} ({instance.getMaster().getName()})"

    by_rule = defaultdict(list)
    for (rule, cell, x, y), entry in gates.items():
        by_rule[rule].append((entry["ratio"], cell, x, y, entry))
    for rule in sorted(by_rule):
        misses = sorted(by_rule[rule], key=lambda miss: -miss[0])
        count = sum(miss[4]["multiplicity"] for miss in misses)
        fail(f"{rule}: {count} gates over the limit of {misses[0][4]['limit']:g}, worst ratio {misses[0][0]:.1f}")
        for ratio, cell, x, y, entry in misses[:20]:
            holder = holders.get((cell, x, y), cell)
            lines.append(f"  ratio {ratio:.1f} gate at ({x:.3f}, {y:.3f}) in {holder} x{entry['multiplicity']}, "
                         f"over on {' '.join(entry['layers'])}")
        if len(misses) > 20:
            lines.append(f"  and {len(misses) - 20} more")
    if not failed:
        lines.append(f"PASS {label}: no gate over an antenna limit, {len(limits)} rule categories read")

with open(result_path, "w") as result:
    result.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
