import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_util import env_list, open_design, scan_candidates

# Swap every flop for its scan twin before the grid is built; the chains are stitched after placement.
# Until then each scan input takes its own flop's output, so that no scan input floats and the shift
# hop is timed.
level_dir = os.environ["LEVEL_DIR"]
tech, design = open_design(db_path=f"{level_dir}/floorplan.odb")
block = design.getBlock()
enable = block.findBTerm(os.environ["SCAN_ENABLE"]).getNet()

swapped = 0
for inst, twin in scan_candidates(block, env_list("SCAN_EXCLUDE")):
    name = inst.getName()
    scan = odb.dbInst_create(block, twin, name + "_scan")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND"):
            scan.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
    scan.findITerm("SCE").connect(enable)
    output = scan.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, name + "_q"))
    scan.findITerm("SCD").connect(output.getNet())
    odb.dbInst_destroy(inst)
    scan.rename(name)
    swapped += 1

left = [inst.getName() for inst in block.getInsts()
        if {"CLK", "D"} <= {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        and inst.getMaster().findMTerm("SCE") is None]
print(f"scan flops swapped in: {swapped}; plain flops left: {len(left)} {' '.join(left[:20])}")
design.writeDb(f"{level_dir}/scan.odb")
