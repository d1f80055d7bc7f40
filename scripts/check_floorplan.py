# Floorplan and scan check of a placed level
# Run as: openroad -python -no_splash -exit scripts/check_floorplan.py DATABASE SETTINGS [SETTINGS ...]
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.04
PIN_LAYERS = {"M4", "M5"}
misses = []


def miss(text):
    misses.append(text)
    print(f"  MISS {text}")


def fail(text):
    print(f"check_floorplan: FAIL, {text}")
    sys.exit(1)


# Read the flow settings
if len(sys.argv) < 3:
    fail("usage: check_floorplan.py DATABASE SETTINGS [SETTINGS ...]")
settings = {}
for name in sys.argv[2:]:
    try:
        text = open(name).read()
    except OSError as error:
        fail(f"cannot read settings {name}: {error}")
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
needed = ["CORE_UTILIZATION_TARGET", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
          "SLICE_PIN_CHANNEL", "SLICE_CORE_WIDTH", "SCAN_MAX_LENGTH", "PIN_SIDE"]
for key in needed:
    if key not in settings:
        fail(f"setting {key} is missing from {' '.join(sys.argv[2:])}")
print(f"check_floorplan: settings read from {' '.join(sys.argv[2:])}")

# Read the database
if not os.path.isfile(sys.argv[1]):
    fail(f"cannot read {sys.argv[1]}")
database = odb.dbDatabase.create()
try:
    database = odb.read_db(database, sys.argv[1])
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
if database is None or database.getChip() is None:
    fail(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
rams = sorted([inst for inst in instances if inst.getMaster().isBlock()],
              key=lambda inst: inst.getBBox().xMin())
print(f"check_floorplan: {block.getName()} from {sys.argv[1]}, {len(instances)} instances, {len(rams)} macros")


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


# Utilization of cells and RAMs over the core
print("utilization")
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
           if not is_physical(inst.getMaster()))
core_area = core.dx() * core.dy()
utilization = area / core_area
target = float(settings["CORE_UTILIZATION_TARGET"])
print(f"  {100 * utilization:.1f}% of a {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um core, "
      f"target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points")
if abs(utilization - target) > UTILIZATION_TOLERANCE:
    miss(f"utilization {100 * utilization:.1f}% is off the target {100 * target:.0f}%")

# Keep-outs around the macros: no row and no cell inside a macro's halo
print("keep-outs")
halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * micron)
halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * micron)


def overlaps(box, xlo, ylo, xhi, yhi):
    return box.xMin() < xhi and box.xMax() > xlo and box.yMin() < yhi and box.yMax() > ylo


for ram in rams:
    box = ram.getBBox()
    xlo, ylo = box.xMin() - halo_x, box.yMin() - halo_y
    xhi, yhi = box.xMax() + halo_x, box.yMax() + halo_y
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), xlo, ylo, xhi, yhi)]
    cells = [inst.getName() for inst in instances
             if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox(), xlo, ylo, xhi, yhi)]
    if rows or cells:
        miss(f"{ram.getName()} keep-out holds {len(rows)} rows and {len(cells)} cells")
print(f"  {len(rams)} macros, halo {halo_x / micron} x {halo_y / micron} um")

# Macro supplies: vias down to each RAM's M4 supply pins, on M5 straps that run on
# past the RAM into the cell rows, so that the RAM hangs on the level's grid
print("macro supplies")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        miss(f"the level has no {net_name} net")
        continue
    vias = []
    straps = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                if via.getBottomLayer().getName() == "M4":
                    vias.append(((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2))
            elif shape.getTechLayer().getName() == "M5":
                straps.append(shape)
    for ram in rams:
        box = ram.getBBox()
        joined = [strap for strap in straps
                  if strap.yMax() > box.yMax() + 2 * micron
                  and any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                          and strap.xMin() <= x <= strap.xMax() and strap.yMin() <= y <= strap.yMax()
                          for x, y in vias)]
        if not joined:
            miss(f"{ram.getName()} has no {net_name} strap from the grid down to its M4 supply pins")
print(f"  {len(rams)} macros checked on VDD and VSS")

# Pin sides and layers
print("pins")
side = settings["PIN_SIDE"]
edges = {"north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin(),
         "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
if side not in edges:
    fail(f"PIN_SIDE {side} is not an edge")
checked = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        miss(f"port {bterm.getName()} has no pin")
        continue
    for pin in pins:
        box = pin.getBBox()
        layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        if not edges[side](box):
            miss(f"port {bterm.getName()} is off the {side} edge")
        if not layers <= PIN_LAYERS:
            miss(f"port {bterm.getName()} is on {' '.join(sorted(layers))}")
    checked += 1
print(f"  {checked} signal ports checked on the {side} edge")

# Macro row: facing pairs, left MY and right R0, flush with the south edge
print("macro orientation")
if not rams or len(rams) % 2:
    miss(f"{len(rams)} macros cannot form facing pairs")
channel = float(settings["SLICE_PIN_CHANNEL"])
for left, right in zip(rams[0::2], rams[1::2]):
    if left.getOrient() != "MY" or right.getOrient() != "R0":
        miss(f"pair {left.getName()}, {right.getName()} is {left.getOrient()}, {right.getOrient()}, not MY, R0")
    gap = (right.getBBox().xMin() - left.getBBox().xMax()) / micron
    if not 6.0 <= gap <= 12.0 or abs(gap - channel) > 0.1:
        miss(f"pin channel of {left.getName()} is {gap:.2f} um, planned {channel} um within 6 to 12")

# Core width as planned, and each pair centred in its share of it under its lane's pins
planned_width = float(settings["SLICE_CORE_WIDTH"])
if rams and not len(rams) % 2:
    ram_width = rams[0].getMaster().getWidth() / micron
    row_width = len(rams) // 2 * (2 * ram_width + channel)
    width = core.dx() / micron
    if width < planned_width - 0.06 or (planned_width >= row_width and width > planned_width + 0.06):
        miss(f"core is {width:.2f} um wide, planned {planned_width} um")
    share = core.dx() / (len(rams) // 2)
    for index, (left, right) in enumerate(zip(rams[0::2], rams[1::2])):
        centre = (left.getBBox().xMin() + right.getBBox().xMax()) / 2 - core.xMin()
        if abs(centre - (index + 0.5) * share) > 0.5 * micron:
            miss(f"pair {left.getName()}, {right.getName()} is centred {centre / micron:.2f} um into the core, "
                 f"not {(index + 0.5) * share / micron:.2f}")
for ram in rams:
    if ram.getBBox().yMin() - core.yMin() > 0.1 * micron:
        miss(f"{ram.getName()} is {(ram.getBBox().yMin() - core.yMin()) / micron:.2f} um off the south edge")
    if ram.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{ram.getName()} is not fixed")
print(f"  {len(rams) // 2} pairs in the south row")

# Scan chains, traced from each scan_in port to a scan_out port
print("scan chains")
max_length = int(settings["SCAN_MAX_LENGTH"])


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(50):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def next_in_chain(net):
    # Follow a net through buffers to the scan inputs and scan_out ports it reaches
    found = []
    nets = [net]
    for _ in range(20):
        if not nets:
            break
        following = []
        for each in nets:
            found += [bterm for bterm in each.getBTerms() if bterm.getName().startswith("scan_out")]
            found += [iterm.getInst() for iterm in each.getITerms() if iterm.getMTerm().getName() == "SI"]
            for iterm in each.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                    output = inst.findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        nets = following
    if len(found) > 1:
        return "fork"
    return found[0] if found else None


scan_flops = {inst.getName() for inst in instances if inst.getMaster().getName().startswith("SDF")}
plain_flops = [inst.getName() for inst in instances if inst.getMaster().isSequential()
               and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("SDF", "ICG"))]
if plain_flops:
    miss(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")
scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    miss("the level has no scan_en port")
else:
    for inst in instances:
        if inst.getMaster().getName().startswith(("SDF", "ICG")):
            net = inst.findITerm("SE").getNet()
            if net is None or (net.getName() != scan_enable.getNet().getName()
                               and clock_root(inst.findITerm("SE")) != "scan_en"):
                miss(f"{inst.getName()} has SE off scan_en")
                break
chained = set()
scan_ins = sorted([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")],
                  key=lambda bterm: bterm.getName())
if not scan_ins:
    miss("the level has no scan_in port")
for port in scan_ins:
    length = 0
    domains = set()
    item = next_in_chain(port.getNet()) if port.getNet() else None
    last = None
    while isinstance(item, odb.dbInst):
        if item.getName() in chained:
            miss(f"chain from {port.getName()} loops at {item.getName()}")
            break
        chained.add(item.getName())
        domains.add(clock_root(item.findITerm("CLK")))
        length += 1
        last = item
        item = next_in_chain(item.findITerm("QN").getNet()) if item.findITerm("QN").getNet() else None
    if not isinstance(item, odb.dbBTerm):
        miss(f"chain from {port.getName()} stops after {length} flops ({item})")
        continue
    print(f"  {port.getName()} to {item.getName()}: {length} flops, clock {' '.join(sorted(map(str, domains)))}")
    if length > max_length:
        miss(f"chain from {port.getName()} has {length} flops, over {max_length}")
    if len(domains) != 1 or None in domains:
        miss(f"chain from {port.getName()} spans clocks {domains}")
    if last is not None:
        feeder = driver_of(last.findITerm("D").getNet()) if last.findITerm("D").getNet() else None
        if feeder is not None and feeder.getInst().getMaster().isSequential() \
                and clock_root(feeder.getInst().findITerm("CLK")) != clock_root(last.findITerm("CLK")):
            miss(f"chain from {port.getName()} ends on synchronizer stage {last.getName()}")
unchained = scan_flops - chained
if unchained:
    miss(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
print(f"  {len(chained)} of {len(scan_flops)} scan flops on {len(scan_ins)} chains")

# Routing layers: the flow's limit, and no wire or pin above it
print("routing layers")
limit = settings["MAX_ROUTING_LAYER"]
tech = database.getTech()
limit_layer = tech.findLayer(limit)
if limit_layer is None:
    fail(f"MAX_ROUTING_LAYER {limit} is no layer")
if limit != "M5":
    miss(f"MAX_ROUTING_LAYER is {limit}, the slice routes on M1 to M5")
top_level = limit_layer.getRoutingLevel()
above = set()
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = shape.getTechLayer()
            if layer.getRoutingLevel() > top_level:
                above.add(layer.getName())
if above:
    miss(f"power shapes on {' '.join(sorted(above))}, above {limit}")
if block.getMaxRoutingLayer() > top_level:
    miss(f"the database allows routing up to level {block.getMaxRoutingLayer()}, above {limit}")
print(f"  limit {limit}, power grid and pins within it")

# Verdict
if misses:
    print(f"check_floorplan: FAIL, {len(misses)} misses")
    sys.exit(1)
print("check_floorplan: PASS")
