# ============================================================================
# skipped_lockup.py   Bad case: chain 8 crosses clocks without its latch
# ============================================================================

import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

latch = block.findInst("scan_lockup_8_axi_clk")
data = latch.findITerm("D").getNet()
out = latch.findITerm("Q").getNet()
for iterm in list(out.getITerms()):
    if iterm.getInst().getName() != latch.getName():
        iterm.disconnect()
        iterm.connect(data)
odb.dbInst_destroy(latch)
odb.dbNet_destroy(out)
design.writeDb(os.environ["OUTPUT"])
