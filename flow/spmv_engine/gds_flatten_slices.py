# Engine GDS with each slice's cell opened by one level, so that the slices' own cells
# (standard cells, tap cells, RAMs) and wires sit directly in the engine's top cell.
# Written to judge whether sign-off's LVS treats a hardened slice's cell as an abstract;
# it is not a hand-off view.
# Usage: gds_flatten_slices.py IN.gds OUT.gds [CELL]
import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    sys.exit("usage: gds_flatten_slices.py IN.gds OUT.gds [CELL]")
name = sys.argv[3] if len(sys.argv) == 4 else "spmv_slice"
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
cell = layout.cell(name)
if cell is None:
    sys.exit(f"gds_flatten_slices: FAIL, no cell {name} in {sys.argv[1]}")
instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
if not instances:
    sys.exit(f"gds_flatten_slices: FAIL, {top.name} places no {name}")
for inst in instances:
    inst.flatten(1)
left = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
if left:
    sys.exit(f"gds_flatten_slices: FAIL, {left} instances of {name} left")
taps = sum(inst.size() for inst in top.each_inst()
           if layout.cell(inst.cell_index).name.upper().startswith("TAPCELL"))
layout.write(sys.argv[2])
print(f"gds_flatten_slices: {len(instances)} instances of {name} opened in {top.name}; "
      f"{taps} tap cells now placed directly in {top.name}; written to {sys.argv[2]}")
