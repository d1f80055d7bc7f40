# Cell, flop and area count of a database
# Run as: openroad -python -no_splash -exit cell_count.py DATABASE [JSON]
import json
import re
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if database is None:
    sys.exit(f"cell_count: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Sort instances by kind
counts = {"cells": 0, "flops": 0, "scan_flops": 0, "clock_gates": 0, "macros": 0,
          "physical": 0, "vt_L": 0, "vt_R": 0, "vt_SL": 0}
cell_area = 0.0
macro_area = 0.0
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / micron / micron
    if master.isBlock():
        counts["macros"] += 1
        macro_area += area
        continue
    if re.match(r"(TAPCELL|FILLER|DECAP)", name):
        counts["physical"] += 1
        continue
    counts["cells"] += 1
    cell_area += area
    if master.isSequential() and name.startswith("ICG"):
        counts["clock_gates"] += 1
    elif master.isSequential():
        counts["flops"] += 1
        counts["scan_flops"] += name.startswith("SDF")
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if flavour:
        counts["vt_" + flavour.group(1)] += 1

counts["cell_area_um2"] = round(cell_area, 1)
counts["macro_area_um2"] = round(macro_area, 1)
counts["slvt_pct"] = round(100.0 * counts["vt_SL"] / max(counts["cells"], 1), 1)

# Report
for key, value in counts.items():
    print(f"{key:16s} {value}")
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as output:
        json.dump(counts, output, indent=1)
