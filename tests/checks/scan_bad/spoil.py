# Slice with a lane gate shut in shift
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from spoil_common import open_copy, save  # noqa: E402

database, block = open_copy()

# Tie the test enable of lane 0's gate low, so that its flops shift only when the lane happens to be busy
gate = next((inst for inst in block.getInsts()
             if "g_lane\\[0\\].u_lane/u_lane_gate" in inst.getName() and inst.getMaster().getName().startswith("ICG")),
            None)
if gate is None:
    print("spoil: no lane 0 gate found")
    sys.exit(1)
tie = odb.dbInst_create(block, database.findMaster("TIELOx1_ASAP7_75t_R"), "spoil_tie")
net = odb.dbNet_create(block, "spoil_tie_net")
tie.findITerm("L").connect(net)
gate.findITerm("SE").disconnect()
gate.findITerm("SE").connect(net)
print(f"spoil: SE of {gate.getName()} tied low")
save(database)
