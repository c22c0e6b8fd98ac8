# Utilization at the start, after placement and at the end

import os
import sys

import odb

# The specification's starting utilization. The floorplan snaps its sizes
# to rows and sites, so the start may stand within a point of it.
TARGET = 0.52
TOLERANCE = 0.01

level = os.environ.get("LEVEL", "")
case = os.environ.get("CASE", "")
stages = [("start", "START_DB"), ("placed", "PLACED_DB"), ("final", "FINAL_DB")]


def fail(message):
    print(f"FAIL utilization {level}: {message}")
    sys.exit(1)


# Read each stage's database. A missing file aborts the reader, so it is
# looked for first.
if level not in ("lamprey_channel", "lamprey_ecc"):
    fail("set LEVEL to lamprey_channel or lamprey_ecc")
blocks = {}
for stage, variable in stages:
    path = os.environ.get(variable, "")
    if not path or not os.path.isfile(path):
        fail(f"{variable} names no database ({path or 'unset'})")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock().getName() != level:
        fail(f"{path} holds no block {level}")
    blocks[stage] = db.getChip().getBlock()
    print(f"utilization: {level} {stage} from {path}")
if case:
    print(f"utilization: planting {case}")
    exec(open(case).read())


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() / dbu * master.getHeight() / dbu


# Count a cell unless it is physical only (tap, filler or decap)
def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


# Measure one stage. The partition's figure is its cells over its core.
# The top's is its SRAMs and its cells over the center slot, between the
# inner partitions over the core's height, taking a cell that is not yet
# placed as in the slot, so that the start counts every cell as the
# floorplan did and later stages leave out the port buffers in the bands.
def measure(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if level == "lamprey_channel":
        used = sum(area(inst, dbu) for inst in block.getInsts() if counted(inst))
        return used, core.dx() / dbu * core.dy() / dbu, "core"
    west = block.findInst("u_channel1")
    east = block.findInst("u_channel2")
    if west is None or east is None:
        fail("the top has no u_channel1 and u_channel2 to bound the center slot")
    left, right = west.getBBox().xMax(), east.getBBox().xMin()
    if right <= left:
        fail("u_channel2 does not stand east of u_channel1")
    used = 0.0
    for inst in block.getInsts():
        box = inst.getBBox()
        inside = left <= (box.xMin() + box.xMax()) // 2 <= right
        if inst.getMaster().isBlock() and inst.getMaster().getName() != "lamprey_channel":
            if box.xMin() < left or box.xMax() > right:
                fail(f"{inst.getName()} stands outside the center slot")
            used += area(inst, dbu)
        elif counted(inst) and (not inst.isPlaced() or inside):
            used += area(inst, dbu)
    return used, (right - left) / dbu * core.dy() / dbu, "center slot"


for stage, _ in stages:
    used, region, what = measure(blocks[stage])
    figure = used / region
    line = f"{level} {what} {stage}: {100 * figure:.1f}% ({used:.0f} of {region:.0f} um2)"
    if stage != "start":
        print(f"REPORT {line}")
    elif abs(figure - TARGET) > TOLERANCE:
        fail(f"{line}, outside {100 * TARGET:.0f} +/- {100 * TOLERANCE:.0f}%")
    else:
        print(f"PASS {line}, within {100 * TARGET:.0f} +/- {100 * TOLERANCE:.0f}%")
print(f"PASS utilization {level}")
