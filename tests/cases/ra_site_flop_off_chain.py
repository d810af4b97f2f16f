# Bad stitched partition for flow/check_floorplan.py: the second flop of chain 2 is taken off its chain
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def next_flop(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"][0]


# The flop after it shifts from the one before, and it shifts its own output again
first = next_flop(block.findBTerm("scan_in[2]").getNet())
removed = next_flop(first.findITerm("Q").getNet())
after = next_flop(removed.findITerm("Q").getNet())
after.findITerm("SCD").disconnect()
after.findITerm("SCD").connect(first.findITerm("Q").getNet())
removed.findITerm("SCD").disconnect()
removed.findITerm("SCD").connect(removed.findITerm("Q").getNet())
print(f"{removed.getName()} taken off chain 2, {after.getName()} now follows {first.getName()}")

design.writeDb(target)
