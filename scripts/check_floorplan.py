# Floorplan and scan check

import os
import re
import sys
import tomllib

import odb

# Floorplan and scan targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.05
CHANNEL_WIDTH_MAX = 10.0
ASPECT_RANGE = (4.4, 4.6)
HALO_MIN = 1.0
SCAN_CHAINS = 16

level = os.environ["LEVEL"]
database = os.environ["DATABASE"]
case = os.environ.get("CASE", "")

# Read the placed database
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
print(f"check_floorplan: {level}, {database}")


# Convert database units to microns
def um(value):
    return value / dbu


# Read the flow's settings and the specification's limits
settings = {}
for name in sorted(os.listdir(f"flow/{level}")):
    if name.endswith(".tcl"):
        with open(f"flow/{level}/{name}") as file:
            settings[name] = file.read()
with open(f"signoff/{level}.limits.toml", "rb") as file:
    limits = tomllib.load(file)
with open(f"signoff/{level}.toml", "rb") as file:
    configuration = tomllib.load(file)

# Take the power sources from the included files too, as sign-off does.
# The top's come from the grid script's bump file.
included = configuration.get("include", [])
for name in [included] if isinstance(included, str) else included:
    with open(name, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    configuration.setdefault("power", {}).setdefault("sources", {}).update(sources)

# Plant a test case's fault
if case:
    print(f"check_floorplan: planting {case}")
    with open(case) as file:
        exec(file.read())

failures = []


# Print one check's verdict
def judge(item, findings):
    if findings:
        failures.append(item)
        print(f"FAIL {item}: {len(findings)}")
        for finding in findings[:10]:
            print(f"  {finding}")
    else:
        print(f"PASS {item}")


# Compare boxes as corner tuples
def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Give an instance's area in um2
def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


insts = list(block.getInsts())
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
macros = [inst for inst in insts if inst.getMaster().isBlock()]
core = block.getCoreArea()
die = block.getDieArea()
layer_level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}


# Find the die edge that a block pin touches
def pin_edge(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            return "inside", box
    return "unplaced", None


# Check utilization
# The partition's figure is its cells over its core. The top's is its cells
# and SRAMs in the center slot, between the inner partitions, over the
# slot. Port and repair buffers come on top of the floorplan's 52%, so the
# placed figure may stand within the tolerance of it.
findings = []
if level == "lamprey_channel":
    used = sum(area(inst) for inst in cells)
    region = um(core.dx()) * um(core.dy())
    what = "core"
else:
    west = block.findInst("u_channel1").getBBox()
    east = block.findInst("u_channel2").getBBox()
    slot_x0, slot_x1 = west.xMax(), east.xMin()
    used = 0.0
    for inst in insts:
        box = inst.getBBox()
        if inst.getMaster().getName() != "lamprey_channel" and slot_x0 <= (box.xMin() + box.xMax()) // 2 <= slot_x1:
            used += area(inst)
    region = um(slot_x1 - slot_x0) * um(core.dy())
    what = "center slot"
utilization = used / region
print(f"check_floorplan: {what} utilization {100 * utilization:.1f}% ({used:.0f} of {region:.0f} um2)")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    findings.append(f"{what} at {100 * utilization:.1f}%, outside {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")
judge("utilization", findings)

# Check the strip's shape
# The top is a strip of about 4.5:1, width over height of the die.
findings = []
if level == "lamprey_ecc":
    aspect = die.dx() / die.dy()
    print(f"check_floorplan: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {aspect:.2f}:1")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        findings.append(f"die is {aspect:.2f}:1, outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
judge("outline", findings)

# Check the keep-outs
# The plain channels between partitions stay within the specification's
# width, and no cell lies outside the core or within a macro's halo.
findings = []
if level == "lamprey_ecc":
    for west_name, east_name in (("u_channel0", "u_channel1"), ("u_channel2", "u_channel3")):
        width = um(block.findInst(east_name).getBBox().xMin() - block.findInst(west_name).getBBox().xMax())
        if width > CHANNEL_WIDTH_MAX:
            findings.append(f"channel between {west_name} and {east_name} is {width:.3f} um wide")
for inst in cells:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        findings.append(f"{inst.getName()} lies outside the core")
halo = int(HALO_MIN * dbu)
for macro in macros:
    box = macro.getBBox()
    keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for inst in cells:
        if overlaps(corners(inst.getBBox()), keepout):
            findings.append(f"{inst.getName()} lies within {HALO_MIN} um of {macro.getName()}")
judge("keep-outs", findings)

# Check the pin sides and layers
findings = []
if level == "lamprey_channel":
    sides = [
        (r"^(phy_|ck_|rst_|mem_in_reset|half_in_reset|half_phase|scan_|test_mode)", "south", None),
        (r"^mc_", "north", None),
        (r"^(park_|pw_|scrub_|cfg_|ras_ev_)", "east", None),
    ]
else:
    west = block.findInst("u_channel1").getBBox().xMax()
    east = block.findInst("u_channel2").getBBox().xMin()
    sides = [(r"^ras_", "west", None), (r"^(ck_|div_sync|rst_|test_mode|scan_)", "south", (west, east))]
    for channel in range(4):
        box = block.findInst(f"u_channel{channel}").getBBox()
        sides.append((rf"^phy{channel}_", "south", (box.xMin(), box.xMax())))
        sides.append((rf"^mc{channel}_", "north", (box.xMin(), box.xMax())))
top_layer = limits["routing"]["top_layer"]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, box = pin_edge(bterm)
    rule = next((rule for rule in sides if re.match(rule[0], name)), None)
    if rule is None:
        findings.append(f"{name} has no planned side")
        continue
    if edge != rule[1]:
        findings.append(f"{name} is on the {edge} edge, not the {rule[1]}")
        continue
    span = rule[2]
    if span and not span[0] <= (box.xMin() + box.xMax()) // 2 <= span[1]:
        findings.append(f"{name} lies outside x {um(span[0]):.1f} to {um(span[1]):.1f} um")
    if layer_level[box.getTechLayer().getName()] > layer_level[top_layer]:
        findings.append(f"{name} is on {box.getTechLayer().getName()}, above {top_layer}")
judge("pin sides", findings)

# Check macro orientation and arrangement at the top
# Partitions west to east, the east pair mirrored to face the slot. Park
# SRAMs in a row on the core's south side and pending-write SRAMs on its
# north side, all in the slot, each row grouped by channel west to east, and
# every SRAM facing a neighbour's pins across a shared channel.
findings = []
if level == "lamprey_ecc":
    partitions = [block.findInst(f"u_channel{channel}") for channel in range(4)]
    row_height = block.getRows()[0].getSite().getHeight()
    for channel, inst in enumerate(partitions):
        want = "R0" if channel < 2 else "MY"
        if inst.getOrient() != want:
            findings.append(f"{inst.getName()} is {inst.getOrient()}, not {want}")
    order = [inst.getName() for inst in sorted(partitions, key=lambda inst: inst.getBBox().xMin())]
    if order != [inst.getName() for inst in partitions]:
        findings.append(f"partitions run {order} from west to east")
    slot_x0 = partitions[1].getBBox().xMax()
    slot_x1 = partitions[2].getBBox().xMin()
    rows = {"south": [], "north": []}
    for inst in macros:
        master = inst.getMaster().getName()
        if master == "lamprey_channel":
            continue
        box = inst.getBBox()
        if box.xMin() < slot_x0 or box.xMax() > slot_x1:
            findings.append(f"{inst.getName()} lies outside the center slot")
        row = "north" if master == "fakeram7_64x256" else "south"
        rows[row].append(inst)
        if row == "south" and abs(box.yMin() - core.yMin()) > row_height:
            findings.append(f"{inst.getName()} does not stand on the core's south edge")
        if row == "north" and abs(box.yMax() - core.yMax()) > row_height:
            findings.append(f"{inst.getName()} does not hang from the core's north edge")
    for row, members in rows.items():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        channels = [int(re.search(r"(?:park|pw)\w*?(\d)", inst.getName()).group(1)) for inst in members]
        if channels != sorted(channels):
            findings.append(f"{row} row runs channels {channels} from west to east")
        for index, inst in enumerate(members):
            pins_east = inst.getOrient() in ("MY", "R180")
            neighbour = index + 1 if pins_east else index - 1
            if not 0 <= neighbour < len(members):
                findings.append(f"{inst.getName()} faces no neighbour")
                continue
            other = members[neighbour]
            if (other.getOrient() in ("MY", "R180")) == pins_east:
                findings.append(f"{inst.getName()} and {other.getName()} do not face each other")
judge("macro orientation", findings)

# Check scan flops and chains, where the flow has put them in
# A swapped flop loops its SI to its own QN, perhaps through a repair
# buffer, until the chains are stitched. Once any SI is driven otherwise, every chain must run from scan_in[i] to
# scan_out[i], through the partitions' own chains at the top, and take in
# every scan flop.
findings = []
flops = [inst for inst in cells if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]


def output_net(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()


# Follow a net through buffers and inverters to its loads and output ports
def follow(net):
    loads = []
    ports = []
    if net is None:
        return loads, ports
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if re.match(r"^(BUF|INV)", iterm.getInst().getMaster().getName()):
            more_loads, more_ports = follow(output_net(iterm.getInst()))
            loads += more_loads
            ports += more_ports
        else:
            loads.append(iterm)
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads, ports


def looped(inst):
    return inst.findITerm("SI") in follow(output_net(inst))[0]


stitched = [inst for inst in scan_flops if not looped(inst)]
if not scan_flops:
    print(f"NOTE scan: none of the {len(flops)} flops is a scan flop yet, so swap and chains are not checked")
else:
    for inst in flops:
        if not inst.getMaster().getName().startswith("SDF"):
            findings.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not a scan flop")
if scan_flops and not stitched:
    print("NOTE scan: every scan flop still loops its SI to its QN, so chains are not checked")
if stitched:
    on_chain = set()
    for index in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        last = None
        length = 0
        while True:
            loads, ports = follow(net)
            steps = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"
                     or (iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in["))]
            if len(steps) != 1:
                break
            inst = steps[0].getInst()
            if inst.getMaster().isBlock():
                net = inst.findITerm(steps[0].getMTerm().getName().replace("scan_in", "scan_out")).getNet()
                continue
            if inst.getName() in on_chain:
                findings.append(f"chain {index} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            last = inst
            length += 1
            net = output_net(inst)
        if f"scan_out[{index}]" not in ports:
            findings.append(f"chain {index} stops after {length} flops without reaching scan_out[{index}]")
        if last and "first_stage" in last.getName():
            findings.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        findings.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
judge("scan", findings)

# Check routing layers
# The flow routes and places pins no higher than the limits' top layer and
# puts its supply pins on the top supply layer. At the top, every bump of
# the sign-off configuration lies on a strap of its own net.
findings = []
top_supply = limits["routing"]["top_supply_layer"]
for name, text in settings.items():
    for match in re.finditer(r"set_routing_layers\s+(.*)", text):
        for high in re.findall(r"M\d-(M\d)", match.group(1)):
            if layer_level[high] > layer_level[top_layer]:
                findings.append(f"{name}: {match.group(0).strip()} goes above {top_layer}")
    for match in re.finditer(r"define_pdn_grid .*-pins\s+\{?(M\d)", text):
        if match.group(1) != top_supply:
            findings.append(f"{name}: supply pins on {match.group(1)}, not {top_supply}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != top_supply:
                    findings.append(f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}, not {top_supply}")
                    break
if level == "lamprey_ecc":
    sources = configuration.get("power", {}).get("sources", {})
    for net_name in ("VDD", "VSS"):
        if not sources.get(net_name):
            findings.append(f"the sign-off configuration gives no power sources for {net_name}")
    for net_name, points in sources.items():
        net = block.findNet(net_name)
        boxes = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]
        for layer, x, y in points:
            point_x, point_y = int(round(x * dbu)), int(round(y * dbu))
            if not any(box.getTechLayer().getName() == layer and box.xMin() <= point_x <= box.xMax()
                       and box.yMin() <= point_y <= box.yMax() for box in boxes):
                findings.append(f"{net_name} source at ({x}, {y}) on {layer} lies on no strap of {net_name}")
judge("routing layers", findings)

if failures:
    print(f"check_floorplan: {level} FAILED {len(failures)} checks: {', '.join(failures)}")
    sys.exit(1)
print(f"check_floorplan: {level} passed")
