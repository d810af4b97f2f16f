"""Floorplan and scan check of a placed database against the flow's settings and the specification's layers.

Usage: openroad -python -exit flow/check_floorplan.py LEVEL DATABASE SETTINGS... [--chains CHAIN_LIST]
"""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

import traceback

import odb
from openroad import Design, Tech


def leave(exception_type, value, trace):
    traceback.print_exception(exception_type, value, trace)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(2)


# A crash counts as a failure; os._exit skips the teardown that lists the bindings' unowned rectangles
sys.excepthook = leave

UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.05
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Four chains a level. The stitcher cuts one serpentine into runs of equal length, so a level's segments differ by
# one flop at most.
PLAN_CHAINS = 4
CHAIN_SPREAD = 1

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("database")
parser.add_argument("settings", nargs="+")
parser.add_argument("--chains", help="chain list of the stitch stage; its chains are traced in the database")
arguments = parser.parse_args()
level, database = arguments.level, arguments.database
settings = {}
for path in arguments.settings:
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref[1], os.environ.get(ref[1], "")), found[2])
                settings[found[1]] = value
with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def words(name):
    return settings.get(name, "").split()


def layer_range(low, high):
    return METALS[METALS.index(low):METALS.index(high) + 1]


def within(box, area):
    return area.xMin() <= box.xMin() and area.yMin() <= box.yMin() and box.xMax() <= area.xMax() and box.yMax() <= area.yMax()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# Routing layers against the specification
routing = limits.get("routing", {})
signal_layers = layer_range(settings["ROUTE_MIN_LAYER"], settings["ROUTE_MAX_LAYER"])
check(settings["ROUTE_MAX_LAYER"] == routing.get("top_layer"),
      f"top signal layer {settings['ROUTE_MAX_LAYER']}, specified {routing.get('top_layer')}")
if "top_supply_layer" in routing:
    check(settings.get("PDN_PIN_LAYER") == routing["top_supply_layer"],
          f"supply pin layer {settings.get('PDN_PIN_LAYER')}, specified {routing['top_supply_layer']}")
for name in [key for key in settings if key.startswith("PINS_") and key.endswith("_LAYERS")]:
    outside = [layer for layer in words(name) if layer not in signal_layers]
    check(not outside, f"{name} within {signal_layers[0]} to {signal_layers[-1]}" + (f": {outside}" if outside else ""))

# Supply pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if "PDN_PIN_LAYER" in settings:
            check(layers == {settings["PDN_PIN_LAYER"]}, f"supply pins of {bterm.getName()} on {sorted(layers)}")

# Every instance placed, supplies connected
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"all instances placed ({len(unplaced)} not)")
floating = [inst.getName() for inst in block.getInsts() for iterm in inst.getITerms()
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check(not floating, f"supply pins connected ({len(floating)} not)")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
core_area = core.dx() * core.dy() / dbu**2

# Utilization and shape
# The target is the final layout's. Before routing, the cells that the clock tree and repair will add are
# counted in by the flow's own allowance.
if "FLOOR_UTILIZATION" in settings:
    routed = any(net.getWire() is not None for net in block.getNets())
    cell_used = sum(inst.getMaster().getArea() for inst in cells) / dbu**2
    if not routed:
        cell_used *= 1 + float(settings.get("FLOOR_TREE_GROWTH", "0")) / 100
    used = cell_used + sum(inst.getMaster().getArea() for inst in macros) / dbu**2
    utilization = 100 * used / core_area
    target = float(settings["FLOOR_UTILIZATION"])
    stage = "final" if routed else "expected after the clock tree and repair"
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% {stage} (cells and macros over the core), target {target:.0f} +-{UTILIZATION_TOLERANCE:.0f}")
if "FLOOR_ASPECT" in settings:
    aspect = core.dx() / core.dy()
    target = float(settings["FLOOR_ASPECT"])
    check(abs(aspect - target) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f} (width over height), target {target} +-{ASPECT_TOLERANCE}")

# Macros: inside the core, in their strip, pins towards the logic, keep-outs clear
halo = int(float(settings.get("FLOOR_MACRO_HALO", "0")) * dbu)
rows = [row.getBBox() for row in block.getRows()]
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    check(inside, f"{name} inside the core")
    master = inst.getMaster().getName()
    pins = [shape for mterm in inst.getITerms() if mterm.getSigType() not in ("POWER", "GROUND")
            for shape in [mterm.getBBox()]]
    pin_y = sum((shape.yMin() + shape.yMax()) / 2 for shape in pins) / max(len(pins), 1)
    for side in ("SOUTH", "NORTH"):
        if master in words(f"FLOOR_{side}_MACROS"):
            orient = settings[f"FLOOR_{side}_ORIENT"]
            check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, expected {orient}")
            if side == "SOUTH":
                check(box.yMin() == core.yMin(), f"{name} flush with the south edge")
                check(pin_y > (box.yMin() + box.yMax()) / 2, f"{name} pins face north")
            else:
                check(box.yMax() == core.yMax(), f"{name} flush with the north edge")
                check(pin_y < (box.yMin() + box.yMax()) / 2, f"{name} pins face south")
    if halo:
        kept = inst.getHalo()
        check(kept is not None and min(kept.xMin(), kept.yMin(), kept.xMax(), kept.yMax()) >= halo,
              f"{name} keep-out of {halo / dbu} um")
        zone = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        crossing = [row for row in rows if
                    min(row.xMax(), zone.xMax()) > max(row.xMin(), zone.xMin()) and
                    min(row.yMax(), zone.yMax()) > max(row.yMin(), zone.yMin())]
        check(not crossing, f"no rows in the keep-out of {name}")
        intruders = [cell.getName() for cell in cells if cell.isPlaced() and
                     min(cell.getBBox().xMax(), zone.xMax()) > max(cell.getBBox().xMin(), zone.xMin()) and
                     min(cell.getBBox().yMax(), zone.yMax()) > max(cell.getBBox().yMin(), zone.yMin())]
        check(not intruders, f"no cells in the keep-out of {name}" + (f": {intruders[:5]}" if intruders else ""))
if "FLOOR_OPENING" in settings:
    north_end = max([inst.getBBox().xMax() for inst in macros if inst.getBBox().yMax() == core.yMax()], default=core.xMin())
    opening = (core.xMax() - north_end) / dbu
    check(opening >= float(settings["FLOOR_OPENING"]), f"opening at the northeast corner {opening:.1f} um")

# Partitions of a top level: 2x2 array about the cross, mirrored, top cells in the cross only
if "FLOOR_CROSS" in settings:
    cross = float(settings["FLOOR_CROSS"])
    margin = float(settings["FLOOR_MARGIN"])
    row_height = block.getRows()[0].getSite().getHeight() / dbu if block.getRows() else 0
    check(min(core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()) / dbu >= margin,
          f"margin of at least {margin} um around the array")
    expected = dict(zip(words("FLOOR_SITES"), words("FLOOR_SITE_ORIENTS")))
    corners = dict(zip(words("FLOOR_SITES"), ["southwest", "northwest", "southeast", "northeast"]))
    boxes = {}
    for name, orient in expected.items():
        inst = block.findInst(name)
        check(inst is not None, f"partition {name} present")
        if inst is None:
            continue
        box = inst.getBBox()
        boxes[corners[name]] = box
        check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, expected {orient}")
        corner = ("south" if box.yMin() == core.yMin() else "north" if box.yMax() == core.yMax() else "middle") + \
                 ("west" if box.xMin() == core.xMin() else "east" if box.xMax() == core.xMax() else "middle")
        check(corner == corners[name], f"{name} in the {corner} corner of the array, expected {corners[name]}")
    if len(boxes) == 4:
        gap_x = (boxes["southeast"].xMin() - boxes["southwest"].xMax()) / dbu
        gap_y = (boxes["northwest"].yMin() - boxes["southwest"].yMax()) / dbu
        check(cross - row_height < gap_x <= cross and cross - row_height < gap_y <= cross,
              f"cross of {gap_x:.2f} by {gap_y:.2f} um, at most {cross} um")
        vertical_arm = odb.Rect(boxes["southwest"].xMax(), core.yMin(), boxes["southeast"].xMin(), core.yMax())
        horizontal_arm = odb.Rect(core.xMin(), boxes["southwest"].yMax(), core.xMax(), boxes["northwest"].yMin())
        outside = [cell.getName() for cell in cells if not (within(cell.getBBox(), vertical_arm) or within(cell.getBBox(), horizontal_arm))]
        check(not outside, f"top cells only in the cross ({len(outside)} outside)" + (f": {outside[:5]}" if outside else ""))

        def pin_box(name):
            return [box for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()][0]

        clock = pin_box("clk")
        check(clock.xMin() == die.xMin() and clock.yMax() <= core.yMin(), "clk on the west edge at the southwest corner")
        stream = [bterm.getName() for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "fail_*")]
        inside = [name for name in stream if pin_box(name).xMin() == die.xMin() and
                  horizontal_arm.yMin() <= pin_box(name).yMin() and pin_box(name).yMax() <= horizontal_arm.yMax()]
        check(len(inside) == len(stream), f"fail stream on the west edge in the horizontal arm ({len(inside)} of {len(stream)})")
        layers = [pin_box(name).getTechLayer().getName() for name in sorted(stream, key=lambda n: pin_box(n).yMin())]
        alternating = all(first != second for first, second in zip(layers, layers[1:]))
        check(alternating and set(layers) == set(words("PINS_WEST_LAYERS")),
              f"fail stream alternates {' and '.join(words('PINS_WEST_LAYERS'))}")
        south = [bterm.getName() for bterm in block.getBTerms() if matches(bterm.getName(), words("PINS_SOUTH"))]
        inside = [name for name in south if pin_box(name).yMin() == die.yMin() and
                  vertical_arm.xMin() <= pin_box(name).xMin() and pin_box(name).xMax() <= vertical_arm.xMax()]
        check(len(inside) == len(south), f"results, reset and test on the south edge in the vertical arm ({len(inside)} of {len(south)})")

# Ports: side and layer
for key in [key for key in settings if re.fullmatch(r"PINS_(NORTH|SOUTH|EAST|WEST)", key)]:
    side = key.split("_")[1].lower()
    layers = words(f"{key}_LAYERS")
    others = [other for other in settings if re.fullmatch(r"PINS_(NORTH|SOUTH|EAST|WEST)", other) and other != key]
    span = [float(value) for value in words(f"{key}_SPAN")]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or not matches(name, words(key)):
            continue
        if words(key) == ["*"] and any(matches(name, words(other)) for other in others):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            check(False, f"port {name} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                "east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin()}
        layer = box.getTechLayer().getName()
        good = edge[side] and layer in layers
        where = (box.xMin() + box.xMax()) / 2 / dbu if side in ("north", "south") else (box.yMin() + box.yMax()) / 2 / dbu
        if span:
            good = good and span[0] <= where <= span[1]
        if not good:
            check(False, f"port {name} on the {side} edge, layer {layer}, at {where:.2f} um")
    check(True, f"ports {' '.join(words(key))} checked on the {side} edge, layers {' '.join(layers)}")
if "PINS_NORTH_IN_OPENING" in settings or "FLOOR_OPENING" in settings:
    north_end = max([inst.getBBox().xMax() for inst in macros if inst.getBBox().yMax() == core.yMax()], default=core.xMin())
    outside = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
               if box.yMax() == die.yMax() and box.xMin() < north_end]
    check(not outside, "north ports inside the opening" + (f": {outside[:5]}" if outside else ""))

# Scan: every flop with a scan twin swapped, except the reset-generating ones
exclude = words("SCAN_EXCLUDE")
plain = []
scan_flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    names = {mterm.getName() for mterm in master.getMTerms()}
    if {"CLK", "D"} <= names:
        if "SCE" in names:
            scan_flops.append(inst)
        elif not matches(inst.getName(), exclude):
            plain.append(inst.getName())
check(not plain, f"scan flops replaced: {len(scan_flops)} scan, {len(plain)} plain" + (f": {plain[:5]}" if plain else ""))
enable = block.findBTerm(settings.get("SCAN_ENABLE", "scan_en"))


def driven_by_port(net, port, depth=0):
    """Follow buffers back from a net to see whether the port drives it."""
    if net is None or depth > 20:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if re.match(r"sg13g2_buf_\d+$", master):
                return driven_by_port(iterm.getInst().findITerm("A").getNet(), port, depth + 1)
    return False


if enable is not None:
    loose = [inst.getName() for inst in scan_flops if not driven_by_port(inst.findITerm("SCE").getNet(), enable.getName())]
    check(not loose, f"scan enables driven by {enable.getName()} ({len(loose)} not)")

# Scan chains, traced in the stitched database and held to the chain list
if arguments.chains:
    chain_count = int(settings["SCAN_CHAINS"])
    scan_in = settings["SCAN_IN"]
    scan_out = settings["SCAN_OUT"]
    lockup_cell = settings["SCAN_LOCKUP_CELL"]
    clock = block.findBTerm(settings["SCAN_CLOCK_PORT"]).getNet()
    tiehi = words("TIEHI_CELL")[0]
    chain_flops = {inst.getName() for inst in scan_flops if inst.getMaster().findMTerm("SCD") is not None
                   and enable is not None and driven_by_port(inst.findITerm("SCE").getNet(), enable.getName())}
    partitions = sorted(inst.getName() for inst in macros if inst.findITerm(f"{scan_in}[0]") is not None)

    # Chain list: a header per chain, then one element a line in shift order
    listed = {}
    unparsed = []
    try:
        with open(arguments.chains) as text:
            lines = text.read().splitlines()
    except OSError:
        lines = None
    check(lines is not None, f"chain list {arguments.chains} present")
    current = None
    for number, line in enumerate(lines or [], 1):
        header = re.fullmatch(r"chain (\d+) length (\d+)", line)
        element = re.fullmatch(r"(\S+)\s+# (port|flop|latch|partition) \S+", line)
        if header:
            current = int(header[1])
            listed[current] = {"length": int(header[2]), "elements": []}
        elif element and current is not None:
            listed[current]["elements"].append((element[1], element[2]))
        elif line.strip() and not line.startswith("#"):
            unparsed.append(number)
    check(not unparsed, "every line of the chain list parsed" + (f" (not lines {unparsed[:5]})" if unparsed else ""))
    check(chain_count == PLAN_CHAINS, f"SCAN_CHAINS {chain_count}, {PLAN_CHAINS} in the plan")
    check(sorted(listed) == list(range(chain_count)), f"chain list has chains {sorted(listed)}, SCAN_CHAINS {chain_count}")

    def scan_loads(net):
        """Pins that take shifted data: SCD, a lock-up latch's D, a partition's scan input or a scan output port."""
        loads = []
        for iterm in net.getITerms():
            pin = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster()
            if pin == "SCD" or (pin == "D" and master.getName() == lockup_cell) or \
                    (master.isBlock() and re.fullmatch(rf"{scan_in}\[\d+\]", pin)):
                loads.append(iterm)
        return loads + [bterm for bterm in net.getBTerms() if re.fullmatch(rf"{scan_out}\[\d+\]", bterm.getName())]

    def tied_high(net):
        return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName() == tiehi
                                       for iterm in net.getITerms())

    seen = {}
    lengths = []
    for index in range(chain_count):
        elements = [(f"{scan_in}[{index}]", "port")]
        faults = []
        visited = set()
        start = block.findBTerm(f"{scan_in}[{index}]")
        net = start.getNet() if start is not None else None
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                faults.append(f"{len(loads)} scan loads on {net.getName()} after {elements[-1][0]}")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                elements.append((load.getName(), "port"))
                break
            inst = load.getInst()
            if inst.getName() in visited:
                faults.append(f"loops back to {inst.getName()}")
                break
            visited.add(inst.getName())
            pin = load.getMTerm().getName()
            if pin == "SCD":
                elements.append((inst.getName(), "flop"))
                output = inst.findITerm("Q")
            elif inst.getMaster().isBlock():
                elements.append((inst.getName(), "partition"))
                if pin != f"{scan_in}[{index}]":
                    faults.append(f"enters {inst.getName()} at {pin}")
                output = inst.findITerm(pin.replace(scan_in, scan_out, 1))
            else:
                elements.append((inst.getName(), "latch"))
                output = inst.findITerm("Q")
            net = output.getNet() if output is not None else None
        if net is None:
            faults.append(f"stops after {elements[-1][0]}")
        check(not faults and elements[-1][0] == f"{scan_out}[{index}]",
              f"chain {index} traced from {elements[0][0]} to {elements[-1][0]}" + (f": {'; '.join(faults)}" if faults else ""))

        # Segment of this level's flops, then its lock-up latch, then the partitions
        kinds = [kind for name, kind in elements[1:-1]]
        flops = [name for name, kind in elements if kind == "flop"]
        lengths.append(len(flops))
        for name in flops:
            seen[name] = seen.get(name, 0) + 1
        latch = block.findInst(elements[len(flops) + 1][0]) if len(elements) > len(flops) + 1 else None
        crossed = [name for name, kind in elements if kind == "partition"]
        rest = kinds[len(flops) + 1:]
        good = kinds[:len(flops)] == ["flop"] * len(flops) and flops and latch is not None and \
            kinds[len(flops):len(flops) + 1] == ["latch"] and latch.getMaster().getName() == lockup_cell and \
            latch.findITerm("GATE_N").getNet() == clock and tied_high(latch.findITerm("RESET_B").getNet()) and \
            (partitions or not rest)
        check(good, f"chain {index} segment of {len(flops)} flops ends in its lock-up latch "
              f"{latch.getName() if latch else 'none'}, {lockup_cell} on {clock.getName()}")
        if partitions:
            check(rest == ["partition"] * len(crossed) and sorted(crossed) == partitions,
                  f"chain {index} then crosses {len(crossed)} of {len(partitions)} partitions, once each")
        foreign = [name for name in flops if name not in chain_flops]
        check(not foreign, f"chain {index} holds only scan flops" + (f": {foreign[:5]}" if foreign else ""))

        entry = listed.get(index, {"length": None, "elements": []})
        differ = next((position for position, (traced, written) in
                       enumerate(zip(elements, entry["elements"])) if traced != written), None)
        if differ is None and len(elements) != len(entry["elements"]):
            differ = min(len(elements), len(entry["elements"]))
        check(differ is None and entry["length"] == len(flops),
              f"chain {index} as listed, {entry['length']} flops" +
              (f": element {differ} is {elements[differ][0] if differ < len(elements) else 'missing'} in the database, "
               f"{entry['elements'][differ][0] if differ < len(entry['elements']) else 'missing'} in the list"
               if differ is not None else ""))

    # Every scan flop on exactly one chain, chains balanced
    missing = sorted(chain_flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    check(chain_flops and not missing and not repeated,
          f"scan flops on exactly one chain: {len(chain_flops)} flops, {len(missing)} on none, "
          f"{len(repeated)} on more than one" + (f": {(missing + repeated)[:5]}" if missing or repeated else ""))
    check(lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= CHAIN_SPREAD,
          f"segments of {' '.join(map(str, lengths))} flops, within {CHAIN_SPREAD} of each other")

print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
