# Diagnostic, not a stage: the top's hold cells in each stage's database, counted as the flat check counts them
# (instances named hold*, and every sg13g2_dlygate* cell), and split by where they sit: delay cells on a clock net
# (the post-route trim's balancing and early-register cells) and the rest, on data paths.
#   openroad -python -no_splash -exit flow/hold_cells_by_stage.py build/inishmore_ra STAGE...
import fnmatch
import sys

import odb
from openroad import Design, Tech

level_dir, stages = sys.argv[1], sys.argv[2:]
if not stages:
    sys.exit("usage: hold_cells_by_stage.py LEVEL_DIR STAGE...")


def is_clock_cell(inst):
    """A cell whose output drives a clock pin or a clock-network net."""
    for term in inst.getITerms():
        if not term.isOutputSignal():
            continue
        net = term.getNet()
        if net is None:
            continue
        if net.getSigType() == "CLOCK":
            return True
        for load in net.getITerms():
            if load.isInputSignal() and load.getMTerm().getSigType() == "CLOCK":
                return True
    return False


print("stage cells_um2 hold_named hold_named_um2 delay_on_clock delay_on_clock_um2 delay_on_data delay_on_data_um2 pct")
for stage in stages:
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{level_dir}/{stage}.odb")
    block = design.getBlock()
    total = 0.0
    counts = {"hold": [0, 0.0], "clock": [0, 0.0], "data": [0, 0.0]}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / 1e6
        total += area
        name = inst.getName()
        if fnmatch.fnmatch(name, "hold*") and not master.getName().startswith("sg13g2_dlygate"):
            kind = "hold"
        elif master.getName().startswith("sg13g2_dlygate"):
            kind = "clock" if is_clock_cell(inst) else "data"
        else:
            continue
        counts[kind][0] += 1
        counts[kind][1] += area
    held = sum(value[1] for value in counts.values())
    print(stage, f"{total:.0f}", *[f"{counts[k][0]} {counts[k][1]:.0f}" for k in ("hold", "clock", "data")],
          f"{100 * held / total:.2f}")
