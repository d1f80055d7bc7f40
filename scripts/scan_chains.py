# Scan chain trace and netlist of a level
# Run as: openroad -python -no_splash -exit scripts/scan_chains.py DATABASE LEVEL OUT_FOLDER [SLICE_CHAINS]
import json
import os
import re
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import fail  # noqa: E402

CHECK = "scan_chains"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def bus_ports(block):
    # Group the ports into buses with their direction and width
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = re.match(r"^(\w+)(\[(\d+)\])?$", bterm.getName())
        if found is None:
            fail(CHECK, f"port {bterm.getName()} has a name the bench cannot drive")
        name = found.group(1)
        index = int(found.group(3)) if found.group(3) else None
        entry = ports.setdefault(name, {"direction": bterm.getIoType(), "width": 0, "bus": index is not None})
        entry["width"] = max(entry["width"], (index or 0) + 1)
    return ports


def scan_stops(net, inverted, found, visited):
    # Collect what a net reaches through buffers and inverters: SI pins, slice scan inputs, scan_out ports
    if net is None or net.getName() in visited:
        return
    visited.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            found.append(("flop", iterm, inverted))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm, inverted))
        elif PASS_THROUGH.match(master.getName()):
            outputs = [each for each in inst.getITerms() if each.isOutputSignal()]
            if len(outputs) == 1:
                scan_stops(outputs[0].getNet(), inverted ^ master.getName().startswith("INV"), found, visited)


if len(sys.argv) not in (4, 5):
    fail(CHECK, "usage: scan_chains.py DATABASE LEVEL OUT_FOLDER [SLICE_CHAINS]")
database_path, level, out_folder = sys.argv[1:4]
if not os.path.isfile(database_path):
    fail(CHECK, f"missing input: {level} database {database_path} does not exist yet")
inner = {}
if len(sys.argv) == 5:
    try:
        inner = {chain["in"]: chain for chain in json.load(open(sys.argv[4]))["chains"]}
    except (OSError, ValueError, KeyError) as error:
        fail(CHECK, f"cannot read the slice chains {sys.argv[4]}: {error}")

# Read the database and write its netlist
tech = openroad.Tech()
design = openroad.Design(tech)
try:
    design.readDb(database_path)
except Exception as error:
    fail(CHECK, f"cannot read {database_path}: {error}")
block = design.getBlock()
if block is None or block.getName() != level:
    fail(CHECK, f"{database_path} holds {block.getName() if block else 'no block'}, expected {level}")
os.makedirs(out_folder, exist_ok=True)
netlist = os.path.join(out_folder, f"{level}.v")
design.evalTclString(f"write_verilog {netlist}")
print(f"{CHECK}: {level} from {database_path}, netlist written to {netlist}")

# Refuse a net that has a port's name but not its port, which write_verilog makes a second driver of the port
for bterm in block.getBTerms():
    namesake = block.findNet(bterm.getName())
    if namesake is not None and bterm.getNet() is not None and namesake.getName() != bterm.getNet().getName():
        drivers = [iterm.getInst().getName() for iterm in namesake.getITerms() if iterm.isOutputSignal()]
        fail(CHECK, f"net {namesake.getName()} is not on port {bterm.getName()} but has its name, so the netlist "
                    f"drives the port from {' '.join(drivers) or 'nothing'} as well")

# Trace each chain from its scan_in port
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
other_flops = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
               and not inst.getMaster().getName().startswith(("SDF", "ICG"))]
scan_ins = sorted([bterm for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName())],
                  key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
if not scan_ins:
    fail(CHECK, f"{level} has no scan_in port")
chains = []
chained = {}
for port in scan_ins:
    length = 0
    parity = 0
    top_flops = 0
    passes = []
    net = port.getNet()
    while True:
        found = []
        scan_stops(net, False, found, set())
        if len(found) != 1:
            fail(CHECK, f"chain from {port.getName()} reaches {len(found)} scan inputs after {length} flops "
                        f"at net {net.getName() if net else 'none'}, expected one")
        kind, item, inverted = found[0]
        parity ^= int(inverted)
        if kind == "port":
            out_name = item.getName()
            break
        inst = item.getInst()
        if kind == "flop":
            if inst.getName() in chained:
                fail(CHECK, f"{inst.getName()} is on {chained[inst.getName()]} and on {port.getName()}")
            chained[inst.getName()] = port.getName()
            length += 1
            top_flops += 1
            parity ^= 1
            net = inst.findITerm("QN").getNet()
        else:
            pin = item.getMTerm().getName()
            if pin not in inner:
                fail(CHECK, f"chain from {port.getName()} enters {inst.getName()} at {pin}, "
                            f"but no chains of {inst.getMaster().getName()} were given")
            inside = inner[pin]
            length += inside["length"]
            parity ^= inside["parity"]
            passes.append(f"{inst.getName()}:{pin}")
            net = inst.findITerm(inside["out"]).getNet()
    chains.append({"in": port.getName(), "out": out_name, "length": length, "parity": parity,
                   "top_flops": top_flops, "passes": passes})
    print(f"  {port.getName()} to {out_name}: {length} flops, {'inverting' if parity else 'not inverting'}"
          f"{', through ' + ' '.join(passes) if passes else ''}")

# Account for every scan flop
unchained = sorted(scan_flops - set(chained))
if unchained:
    fail(CHECK, f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
print(f"  {len(scan_flops)} scan flops on {len(chains)} chains, {len(other_flops)} flops without scan"
      f"{' (' + ', '.join(other_flops[:4]) + ')' if other_flops else ''}")
summary = {"level": level, "database": database_path, "netlist": netlist, "chains": chains,
           "scan_flops": len(scan_flops), "other_flops": other_flops, "ports": bus_ports(block)}
with open(os.path.join(out_folder, f"{level}_chains.json"), "w") as handle:
    json.dump(summary, handle, indent=1)
