# Slice without lane gates
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from spoil_common import open_copy, save  # noqa: E402

database, block = open_copy()

# Hang each lane gate's loads on the gate's own clock, and remove the gate
removed = 0
for inst in list(block.getInsts()):
    if "u_lane_gate" in inst.getName() and inst.getMaster().getName().startswith("ICG"):
        clock = inst.findITerm("CLK").getNet()
        gated = inst.findITerm("GCLK").getNet()
        for iterm in list(gated.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(clock)
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(gated)
        removed += 1
print(f"spoil: {removed} lane gates removed")
save(database)
