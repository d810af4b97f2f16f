# Generates the antenna check's small layouts: one gate on a 100 um Metal2 wire (ratio about 310), the same with
# a diode joined on Metal2, and the same with the diode joined only through Metal3.
# Usage: $PYTHON_EXE tests/cases/antenna_cases.py OUT_DIR
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
    "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, name, left, bottom, right, top):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(left, bottom, right, top))


def gate_on_wire(layout, cell):
    # transistor: 0.13 x 0.5 um gate, poly pad with a contact above the active area
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 0.5)
    box(cell, layout, "GatPoly", 0.935, -0.2, 1.065, 1.2)
    box(cell, layout, "GatPoly", 0.85, 0.8, 1.15, 1.2)
    box(cell, layout, "Cont", 0.92, 0.92, 1.08, 1.08)
    box(cell, layout, "Metal1", 0.8, 0.8, 1.2, 1.2)
    box(cell, layout, "Via1", 0.905, 0.905, 1.095, 1.095)

    # long Metal2 wire, 100 x 0.2 um
    box(cell, layout, "Metal2", 0.8, 0.9, 100.8, 1.1)


def diode(layout, cell, x, joined_on):
    # n+ diffusion of 1 um2 with a contact, joined to the wire's end on Metal2 or only through Metal3
    box(cell, layout, "Activ", x - 0.5, 2.0, x + 0.5, 3.0)
    box(cell, layout, "Cont", x - 0.08, 2.42, x + 0.08, 2.58)
    box(cell, layout, "Metal1", x - 0.3, 2.2, x + 0.3, 2.8)
    if joined_on == "Metal2":
        box(cell, layout, "Metal1", x - 0.2, 1.0, x + 0.2, 2.8)
        box(cell, layout, "Metal1", x - 0.2, 0.8, x + 0.2, 1.2)
        box(cell, layout, "Via1", x - 0.095, 0.905, x + 0.095, 1.095)
        return
    box(cell, layout, "Via1", x - 0.095, 2.405, x + 0.095, 2.595)
    box(cell, layout, "Metal2", x - 0.3, 2.2, x + 0.3, 2.8)
    box(cell, layout, "Via2", x - 0.095, 2.405, x + 0.095, 2.595)
    box(cell, layout, "Metal3", x - 0.2, 0.8, x + 0.2, 2.8)
    box(cell, layout, "Via2", x - 0.095, 0.905, x + 0.095, 1.095)


def write(path, diode_layer):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate_on_wire(layout, cell)
    if diode_layer:
        diode(layout, cell, 100.5, diode_layer)
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "antenna_wire.gds", None)
write(out / "antenna_wire_diode.gds", "Metal2")
write(out / "antenna_wire_late_diode.gds", "Metal3")
