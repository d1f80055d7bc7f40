# SLVT share of each level
# Run as: openroad -python -no_splash -exit scripts/check_slvt.py SLICE_DATABASE [ENGINE_DATABASE]
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import fail, is_standard_cell, read_block  # noqa: E402

CHECK = "check_slvt"
LIMIT = 32.0
SLICES = 4


def count_flavors(block):
    # Count logic cells by threshold flavor; taps carry no logic and are left out
    flavors = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_standard_cell(master) or master.getName().startswith("TAPCELL"):
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if found is None:
            fail(CHECK, f"{inst.getName()} is a {master.getName()}, which is no ASAP7 standard cell")
        flavors[found.group(1)] += 1
    return flavors


def judge(label, flavors, misses):
    total = sum(flavors.values())
    if total == 0:
        fail(CHECK, f"{label} has no standard cells")
    share = 100.0 * flavors["SL"] / total
    print(f"  {label}: {total} cells, {flavors['SL']} SLVT, {flavors['L']} LVT, {flavors['R']} RVT, "
          f"SLVT {share:.1f}% (limit {LIMIT:.0f}%)")
    if share > LIMIT:
        misses.append(f"{label} has {share:.1f}% SLVT cells, above {LIMIT:.0f}%")


if len(sys.argv) not in (2, 3):
    fail(CHECK, "usage: check_slvt.py SLICE_DATABASE [ENGINE_DATABASE]")
misses = []

# Count the slice
slice_flavors = count_flavors(read_block(CHECK, sys.argv[1], "spmv_slice"))
judge("spmv_slice", slice_flavors, misses)

# The engine is judged only when its database is given, as the make target always does
if len(sys.argv) == 2:
    print(f"{CHECK}: no engine database given, so only the slice is judged")
else:
    # Count the engine's top cells, then with its slices
    engine_block = read_block(CHECK, sys.argv[2], "spmv_engine")
    top_flavors = count_flavors(engine_block)
    slice_count = sum(1 for inst in engine_block.getInsts() if inst.getMaster().getName() == "spmv_slice")
    if slice_count != SLICES:
        misses.append(f"spmv_engine holds {slice_count} slices, expected {SLICES}")
    judge("spmv_engine top", top_flavors, misses)
    whole = top_flavors + collections.Counter({flavor: slice_count * count for flavor, count in slice_flavors.items()})
    judge(f"spmv_engine with {slice_count} slices", whole, misses)

# Report
for text in misses:
    print(f"  MISS {text}")
if misses:
    fail(CHECK, f"{len(misses)} misses")
print(f"{CHECK}: PASS{'' if len(sys.argv) == 3 else ' for the slice alone'}")
