# Clock-gating share of each level
# Run as: openroad -python -no_splash -exit scripts/check_clock_gating.py SLICE_DATABASE [ENGINE_DATABASE]
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import fail, hierarchy_name, read_block  # noqa: E402

CHECK = "check_clock_gating"
LIMIT = 92.0
SLICES = 4
SLICE_GATE = re.compile(r"(^|\.)u_slice_gate\.u_icg$")
LANE_GATE = re.compile(r"(^|\.)g_lane\[(\d+)\]\.u_lane\.u_lane_gate\.u_icg$")
ENGINE_GATE = re.compile(r"(^|\.)u_clock\.u_engine_gate\.u_icg$")
FLOP = re.compile(r"^(S?DFF|SDF)")


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def enable_is_constant(gate):
    # A gate whose enable comes from a tie cell never closes
    net = gate.findITerm("ENA").getNet()
    if net is None:
        return True
    driver = driver_of(net)
    return driver is not None and driver.getInst().getMaster().getName().startswith("TIE")


def clock_path(check_name, iterm, cache):
    # Walk back from a clock pin through buffers, inverters and gates to a port; return the gates met
    gates = []
    seen = []
    net = iterm.getNet()
    while True:
        if net is None:
            return None
        key = net.getName()
        if key in cache:
            found = cache[key]
            result = None if found is None else gates + found
            break
        seen.append((key, list(gates)))
        if net.getBTerms():
            result = gates
            cache[key] = []
            break
        driver = driver_of(net)
        if driver is None:
            result = None
            cache[key] = None
            break
        inst = driver.getInst()
        if is_gate(inst):
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            fail(CHECK, f"{check_name}: clock of {iterm.getInst().getName()} passes {inst.getName()} "
                        f"({inst.getMaster().getName()}), which is no buffer, inverter or gate")
        net = inputs[0].getNet()
    # Remember the gates from each net of the walk to the root
    for key, before in seen:
        if key not in cache:
            cache[key] = None if result is None else result[len(before):]
    return result


def survey(block, label):
    # Return each flop's gates, each block instance's gates and the gates of the level
    cache = {}
    flops = {}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pin = inst.findITerm("clk")
            if pin is not None and master.getName() == "spmv_slice":
                blocks[inst.getName()] = clock_path(label, pin, cache)
        elif FLOP.match(master.getName()):
            pin = inst.findITerm("CLK")
            path = clock_path(label, pin, cache)
            if path is None:
                fail(CHECK, f"{label}: the clock of {inst.getName()} reaches no port")
            flops[inst.getName()] = path
    gates = [inst for inst in block.getInsts() if is_gate(inst)]
    print(f"  {label}: {len(flops)} flops, {len(gates)} clock gates")
    return flops, blocks, gates


def live_gates(path):
    return [gate for gate in path if not enable_is_constant(gate)]


def share(label, flops, misses, judged=True):
    gated = sum(1 for path in flops.values() if live_gates(path))
    percent = 100.0 * gated / len(flops) if flops else 0.0
    print(f"  {label}: {gated} of {len(flops)} flops behind a clock gate, {percent:.1f}%"
          f"{f' (limit {LIMIT:.0f}%)' if judged else ''}")
    if judged and percent < LIMIT:
        misses.append(f"{label}: {percent:.1f}% of flops behind a clock gate, below {LIMIT:.0f}%")
    return gated


def behind(flops, gate):
    return sum(1 for path in flops.values() if gate in path)


if len(sys.argv) not in (2, 3):
    fail(CHECK, "usage: check_clock_gating.py SLICE_DATABASE [ENGINE_DATABASE]")
misses = []

# Trace the slice's clock network
slice_block = read_block(CHECK, sys.argv[1], "spmv_slice")
slice_flops, _, slice_gates = survey(slice_block, "spmv_slice")
slice_gated = share("spmv_slice", slice_flops, misses)

# Find the slice-level and lane-level gates and the flops behind them
named = [gate for gate in slice_gates if SLICE_GATE.search(hierarchy_name(gate))]
if len(named) != 1:
    misses.append(f"spmv_slice has {len(named)} slice-level gates (u_slice_gate), expected 1")
for gate in named:
    count = behind(slice_flops, gate)
    constant = " with a constant enable" if enable_is_constant(gate) else ""
    print(f"  slice gate {gate.getName()}: {count} flops behind it{constant}")
    if count == 0 or constant:
        misses.append(f"slice gate {gate.getName()} gates nothing")
lanes = {}
for gate in slice_gates:
    found = LANE_GATE.search(hierarchy_name(gate))
    if found:
        lanes.setdefault(int(found.group(2)), []).append(gate)
lane_count = len(lanes)
if lane_count not in (3, 4) or sorted(lanes) != list(range(lane_count)):
    misses.append(f"spmv_slice has lane gates for lanes {sorted(lanes)}, expected lanes 0 to 3 (or 0 to 2)")
for lane, gates in sorted(lanes.items()):
    for gate in gates:
        count = behind(slice_flops, gate)
        upstream = clock_path("spmv_slice", gate.findITerm("CLK"), {}) or []
        nested = "inside the slice gate" if any(g in upstream for g in named) else "beside the slice gate"
        print(f"  lane {lane} gate {gate.getName()}: {count} flops behind it, {nested}")
        if count == 0 or enable_is_constant(gate):
            misses.append(f"lane {lane} gate {gate.getName()} gates nothing")

# The engine is judged only when its database is given, as the make target always does
if len(sys.argv) == 2:
    print(f"{CHECK}: no engine database given, so only the slice is judged")
else:
    # Trace the engine top, whose slices count with the slice's own figures
    engine_block = read_block(CHECK, sys.argv[2], "spmv_engine")
    top_flops, slices, engine_gates = survey(engine_block, "spmv_engine top")
    share("spmv_engine top", top_flops, misses, judged=False)
    if len(slices) != SLICES:
        misses.append(f"spmv_engine holds {len(slices)} slices, expected {SLICES}")
    named = [gate for gate in engine_gates if ENGINE_GATE.search(hierarchy_name(gate))]
    if len(named) != 1:
        misses.append(f"spmv_engine has {len(named)} engine-level gates (u_engine_gate), expected 1")
    total = len(top_flops)
    gated = sum(1 for path in top_flops.values() if live_gates(path))
    for name, path in sorted(slices.items()):
        if path is None:
            fail(CHECK, f"the clock of slice {name} reaches no port")
        under_engine = any(gate in path for gate in named)
        print(f"  {name}: clock {'behind' if under_engine else 'not behind'} the engine gate")
        if not under_engine:
            misses.append(f"slice {name} is not behind the engine gate")
        total += len(slice_flops)
        gated += len(slice_flops) if live_gates(path) else slice_gated
    for gate in named:
        print(f"  engine gate {gate.getName()}: {behind(top_flops, gate)} top flops and "
              f"{sum(1 for path in slices.values() if path and gate in path)} slices behind it")
    percent = 100.0 * gated / total
    print(f"  spmv_engine with {len(slices)} slices: {gated} of {total} flops behind a clock gate, {percent:.1f}% "
          f"(limit {LIMIT:.0f}%)")
    if percent < LIMIT:
        misses.append(f"spmv_engine: {percent:.1f}% of flops behind a clock gate, below {LIMIT:.0f}%")

# Report
for text in misses:
    print(f"  MISS {text}")
if misses:
    fail(CHECK, f"{len(misses)} misses")
print(f"{CHECK}: PASS{'' if len(sys.argv) == 3 else ' for the slice alone'}")
