# Slice with SLVT inverters
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from spoil_common import open_copy, save  # noqa: E402

database, block = open_copy()

# Swap every RVT and LVT inverter for its SLVT twin
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("INV") and not name.endswith("_SL"):
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
print(f"spoil: {swapped} inverters swapped to SLVT")
save(database)
