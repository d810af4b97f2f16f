"""Helpers shared by the flow's OpenDB scripts (run under openroad -python)."""
import fnmatch
import os
import re

import odb
from openroad import Design, Tech


def env_list(name):
    return os.environ.get(name, "").split()


def env_float(name):
    return float(os.environ[name])


def open_design(db_path=None, verilog=None):
    """Read the kit's LEFs and either a database or a netlist, as the environment names them."""
    tech = Tech()
    if db_path:
        design = Design(tech)
        design.readDb(db_path)
        return tech, design
    tech.readLef(os.environ["TECH_LEF"])
    tech.readLef(os.environ["CELL_LEF"])
    for lef in env_list("MACRO_LEFS"):
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(verilog)
    design.link(os.environ["DESIGN"])
    return tech, design


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def scan_twin(master):
    """The scan flop of the same function (sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1), or None."""
    names = {mterm.getName() for mterm in master.getMTerms()}
    if not {"CLK", "D"} <= names or "SCE" in names:
        return None
    prefix, _, rest = master.getName().partition("_")
    twin = master.getLib().findMaster(f"{prefix}_s{rest}")
    if twin is None:
        return None
    twin_names = {mterm.getName() for mterm in twin.getMTerms()}
    return twin if {"SCD", "SCE"} <= twin_names else None


def scan_candidates(block, exclude):
    """Flops that get a scan twin, with the twin, leaving out the names matched by exclude."""
    found = []
    for inst in block.getInsts():
        twin = scan_twin(inst.getMaster())
        if twin is not None and not matches(inst.getName(), exclude):
            found.append((inst, twin))
    return found


def place_pins(block, names, edge, start, end, layers, depth_um=1.0):
    """Spread ports evenly along one die edge between start and end (um), alternating layers, on tracks."""
    tech = block.getTech()
    dbu = tech.getDbUnitsPerMicron()
    die = block.getDieArea()
    layers = [tech.findLayer(name) for name in layers]
    count = len(names)
    if count == 0:
        return
    step = (end - start) / count
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        grid = block.findTrackGrid(layer)
        half = layer.getWidth() // 2
        tracks = grid.getGridX() if edge in ("north", "south") else grid.getGridY()
        tracks = [track for track in tracks if start * dbu + half <= track <= end * dbu - half]
        along = nearest_track(tracks, int((start + step * (index + 0.5)) * dbu))
        depth = max(int(depth_um * dbu), int(layer.getArea() * dbu * dbu / layer.getWidth()) + 1)
        if edge == "north":
            box = (along - half, die.yMax() - depth, along + half, die.yMax())
        elif edge == "south":
            box = (along - half, die.yMin(), along + half, die.yMin() + depth)
        elif edge == "east":
            box = (die.xMax() - depth, along - half, die.xMax(), along + half)
        else:
            box = (die.xMin(), along - half, die.xMin() + depth, along + half)
        bterm = block.findBTerm(name)
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def nearest_track(tracks, value):
    return min(tracks, key=lambda track: abs(track - value))


def signal_ports(block):
    return sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
                  key=natural_key)
