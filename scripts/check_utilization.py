# Utilization of each level
# Run as: openroad -python -no_splash -exit scripts/check_utilization.py SLICE_DATABASE [ENGINE_DATABASE]
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import fail, is_fill, master_area, read_block  # noqa: E402

CHECK = "check_utilization"
TARGETS = {"spmv_slice": 54.0, "spmv_engine": 52.0}
TOLERANCE = 4.0
SLICES = 4
RAM_COUNTS = {"spmv_slice": {"fakeram_256x128": 8}, "spmv_engine": {"fakeram7_256x32": 8, "spmv_slice": SLICES}}


def contents(block):
    # Sum standard cells (taps included, fill and decap left out) and macros by master
    cells = 0
    cell_count = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst)
        elif not is_fill(master):
            cells += master_area(master)
            cell_count += 1
    return cells, cell_count, macros


def judge(level, covered, core, misses):
    percent = 100.0 * covered / core
    target = TARGETS[level]
    print(f"  {level}: {percent:.1f}% of the core, target {target:.0f}% +- {TOLERANCE:.0f} points")
    if abs(percent - target) > TOLERANCE:
        misses.append(f"{level} utilization {percent:.1f}% is outside {target:.0f}% +- {TOLERANCE:.0f}")


def check_macros(level, macros, misses):
    for name, count in RAM_COUNTS[level].items():
        found = len(macros.get(name, []))
        if found != count:
            misses.append(f"{level} holds {found} {name}, expected {count}")


if len(sys.argv) not in (2, 3):
    fail(CHECK, "usage: check_utilization.py SLICE_DATABASE [ENGINE_DATABASE]")
misses = []

# Measure the slice
slice_block = read_block(CHECK, sys.argv[1], "spmv_slice")
micron = slice_block.getDbUnitsPerMicron()
micron2 = micron ** 2
core = slice_block.getCoreArea()
cells, cell_count, macros = contents(slice_block)
check_macros("spmv_slice", macros, misses)
ram_area = sum(master_area(inst.getMaster()) for insts in macros.values() for inst in insts)
slice_covered = cells + ram_area
print(f"  spmv_slice: {cell_count} cells {cells / micron2:.0f} um2, {sum(map(len, macros.values()))} RAMs "
      f"{ram_area / micron2:.0f} um2, core {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um "
      f"({core.area() / micron2:.0f} um2)")
judge("spmv_slice", slice_covered, core.area(), misses)

# The engine is judged only when its database is given, as the make target always does
if len(sys.argv) == 2:
    print(f"{CHECK}: no engine database given, so only the slice is judged")
else:
    # Measure the engine, each slice counted as its own cells and RAMs
    engine_block = read_block(CHECK, sys.argv[2], "spmv_engine")
    if engine_block.getDbUnitsPerMicron() ** 2 != micron2:
        fail(CHECK, "the two databases use different units")
    core = engine_block.getCoreArea()
    cells, cell_count, macros = contents(engine_block)
    check_macros("spmv_engine", macros, misses)
    ram_area = sum(master_area(inst.getMaster()) for inst in macros.get("fakeram7_256x32", []))
    slice_count = len(macros.get("spmv_slice", []))
    engine_covered = cells + ram_area + slice_count * slice_covered
    print(f"  spmv_engine: {cell_count} top cells {cells / micron2:.0f} um2, y RAMs {ram_area / micron2:.0f} um2, "
          f"{slice_count} slices {slice_count * slice_covered / micron2:.0f} um2, core "
          f"{core.dx() / micron:.2f} x {core.dy() / micron:.2f} um ({core.area() / micron2:.0f} um2)")
    judge("spmv_engine", engine_covered, core.area(), misses)

# Report
for text in misses:
    print(f"  MISS {text}")
if misses:
    fail(CHECK, f"{len(misses)} misses")
print(f"{CHECK}: PASS{'' if len(sys.argv) == 3 else ' for the slice alone'}")
