# Slice without its RAMs
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from spoil_common import open_copy, save  # noqa: E402

database, block = open_copy()

# Remove every RAM
rams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in rams:
    odb.dbInst_destroy(inst)
print(f"spoil: {len(rams)} RAMs removed")
save(database)
