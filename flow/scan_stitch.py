import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_util import env_float, env_list, matches, open_design

level_dir = os.environ["LEVEL_DIR"]
tech, design = open_design(db_path=f"{level_dir}/place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = tech.getDB()
chains = int(os.environ["SCAN_CHAINS"])
scan_in = os.environ["SCAN_IN"]
scan_out = os.environ["SCAN_OUT"]
enable = block.findBTerm(os.environ["SCAN_ENABLE"]).getNet()
clock_net = block.findBTerm(os.environ["SCAN_CLOCK_PORT"]).getNet()
lockup_master = db.findMaster(os.environ["SCAN_LOCKUP_CELL"])
tiehi_name, tiehi_pin = env_list("TIEHI_CELL")
tielo_name = env_list("TIELO_CELL")[0]
tiehi_master = db.findMaster(tiehi_name)


def port(name, index):
    return block.findBTerm(f"{name}[{index}]")


def net_of(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def place_at(inst, x, y):
    master = inst.getMaster()
    x = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Scan flops: a scan twin whose enable is the scan enable; clock gates have SCE but no SCD
flops = [inst for inst in block.getInsts()
         if inst.getMaster().findMTerm("SCD") is not None
         and inst.findITerm("SCE").getNet() == enable]
for inst in block.getInsts():
    scd = inst.findITerm("SCD") if inst.getMaster().findMTerm("SCD") is not None else None
    if scd is not None and inst not in flops:
        sys.exit(f"scan_stitch: {inst.getName()} has a scan input but its SCE is not on {enable.getName()}")

# Partition instances in the RTL's scan order: the one on scan_in first, then each fed by the one before
partitions = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.findITerm(f"{scan_in}[0]") is not None:
        partitions.append(inst)
order = []
if partitions:
    net = port(scan_in, 0).getNet()
    while net is not None:
        following = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getInst() in partitions and iterm.getMTerm().getName() == f"{scan_in}[0]"]
        if not following:
            break
        order.append(following[0])
        net = following[0].findITerm(f"{scan_out}[0]").getNet()
    if len(order) != len(partitions):
        sys.exit(f"scan_stitch: partition scan order covers {len(order)} of {len(partitions)} instances")
print(f"scan flops {len(flops)}; partitions in scan order: {' '.join(inst.getName() for inst in order) or 'none'}")

# Serpentine by horizontal bands: west to east in even bands, back in odd ones. Consecutive runs of that order
# make the chains, so each chain covers one stretch of the band and the chains differ by one flop at most.
band = int(env_float("SCAN_BAND") * dbu)
core = block.getCoreArea()


def serpentine_key(inst):
    x, y = center(inst)
    row = (y - core.yMin()) // band
    return (row, x if row % 2 == 0 else -x, inst.getName())


flops.sort(key=serpentine_key)
segments = []
start = 0
for index in range(chains):
    length = len(flops) // chains + (1 if index < len(flops) % chains else 0)
    segments.append(flops[start:start + length])
    start += length

# Scan outputs tied low in the RTL lose their tie, and the buffers that synthesis put between tie and port
def constant_source(net):
    """The cells from the port's net back to a tie-low cell, or None if the net carries a signal."""
    cells = []
    while True:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        cells.append(inst)
        if inst.getMaster().getName() == tielo_name:
            return cells
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None
        net = inputs[0].getNet()


for index in range(chains):
    bterm = port(scan_out, index)
    net = bterm.getNet()
    if net is None:
        continue
    cells = constant_source(net)
    if cells is None:
        sys.exit(f"scan_stitch: {bterm.getName()} carries a signal, not the RTL's tie")
    bterm.disconnect()
    for inst in cells:
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        out_net = output.getNet()
        loads = [iterm for iterm in out_net.getITerms() if iterm != output]
        if loads or out_net.getBTerms():
            break
        odb.dbNet_destroy(out_net)
        odb.dbInst_destroy(inst)

# The top's own segment goes in front of the first partition, whose scan inputs then leave the ports
heads = []
for index in range(chains):
    if order:
        first = order[0].findITerm(f"{scan_in}[{index}]")
        first.disconnect()
        heads.append(first)
    else:
        heads.append(None)

listing = []
for index, segment in enumerate(segments):
    if not segment:
        sys.exit(f"scan_stitch: chain {index} has no flop")
    elements = [(f"{scan_in}[{index}]", "port", "input")]
    previous = net_of(port(scan_in, index))
    for inst in segment:
        scd = inst.findITerm("SCD")
        scd.disconnect()
        scd.connect(previous)
        previous = output_net(inst.findITerm("Q"), f"{inst.getName()}_scan_q")
        elements.append((inst.getName(), "flop", inst.getMaster().getName()))

    # Lock-up latch, open while the clock is low and holding through the high phase. The last flop's data,
    # launched at a rising edge, waits at the latch until the falling edge and then passes, so the next segment's
    # first flop captures it at the following rising edge with half a cycle of hold margin, however late its
    # clock comes within that half cycle. scan_out therefore changes after the falling edge, and its budget
    # counts from there. The latch stands at the segment's exit (the next site's scan_in pin, or the scan_out
    # port), so that the long wire from the last flop comes before D, which has the whole period: beside the
    # flop, dllrq_1 drove 0.23 pF to the port and missed the 1.5 ns budget. Away from the flop's gated branch,
    # it takes the ungated clock.
    latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}")
    tie = odb.dbInst_create(block, tiehi_master, f"scan_lockup_{index}_tie")
    exit_box = heads[index].getBBox() if order else port(scan_out, index).getBBox()
    for inst in (latch, tie):
        place_at(inst, (exit_box.xMin() + exit_box.xMax()) // 2, (exit_box.yMin() + exit_box.yMax()) // 2)
    latch.findITerm("GATE_N").connect(clock_net)
    latch.findITerm("D").connect(previous)
    tied = odb.dbNet_create(block, f"scan_lockup_{index}_reset_b")
    tie.findITerm(tiehi_pin).connect(tied)
    latch.findITerm("RESET_B").connect(tied)
    previous = odb.dbNet_create(block, f"scan_lockup_{index}_q")
    latch.findITerm("Q").connect(previous)
    elements.append((latch.getName(), "latch", lockup_master.getName()))

    for partition in order:
        if partition is order[0]:
            heads[index].connect(previous)
        previous = output_net(partition.findITerm(f"{scan_out}[{index}]"), f"{partition.getName()}_{scan_out}_{index}")
        elements.append((partition.getName(), "partition", partition.getMaster().getName()))

    port(scan_out, index).connect(previous)
    elements.append((f"{scan_out}[{index}]", "port", "output"))
    listing.append(elements)
    print(f"chain {index}: {len(segment)} flops, ends in {latch.getName()}"
          + (f", then {' '.join(inst.getName() for inst in order)}" if order else ""))

# No flop may still shift its own output. Reset-generating flops and synchronizers are plain flops (the scan
# stage leaves them out), so no chain holds or ends on one.
for inst in flops:
    if inst.findITerm("SCD").getNet() == inst.findITerm("Q").getNet():
        sys.exit(f"scan_stitch: {inst.getName()} still shifts its own output")
    if matches(inst.getName(), env_list("SCAN_EXCLUDE")):
        sys.exit(f"scan_stitch: {inst.getName()} is kept off the chains but is a scan flop")

# Legalize the latches and ties, which stand on their flops
design.evalTclString(f"set_placement_padding -global -left {os.environ['PLACE_PAD']} -right {os.environ['PLACE_PAD']}")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.evalTclString("global_connect")

# Chain list: a header with the chain's own flop count, then one element a line in shift order
with open(f"{level_dir}/scan_chains.txt", "w") as out:
    out.write("# Generated by flow/scan_stitch.py from the stitched database\n")
    for index, elements in enumerate(listing):
        flop_count = sum(1 for name, kind, master in elements if kind == "flop")
        out.write(f"chain {index} length {flop_count}\n")
        for name, kind, master in elements:
            out.write(f"{name}  # {kind} {master}\n")

design.writeDb(f"{level_dir}/stitch.odb")
