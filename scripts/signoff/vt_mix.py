# SLVT share of the cells

import os
import re
import sys
from collections import Counter

import odb

# The specification's ceiling on SLVT cells
SLVT_LIMIT = 0.25
COPIES = 4

case = os.environ.get("CASE", "")


def fail(message):
    print(f"FAIL vt_mix: {message}")
    sys.exit(1)


# Read both levels' final databases
blocks = {}
for level, variable in (("lamprey_channel", "CHANNEL_DB"), ("lamprey_ecc", "TOP_DB")):
    path = os.environ.get(variable, "")
    if not path or not os.path.isfile(path):
        fail(f"{variable} names no database ({path or 'unset'})")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock().getName() != level:
        fail(f"{path} holds no block {level}")
    blocks[level] = db.getChip().getBlock()
    print(f"vt_mix: {level} from {path}")
if case:
    print(f"vt_mix: planting {case}")
    exec(open(case).read())


# Count the cells of each Vt, leaving out macros and physical-only cells
def count(block):
    flavours = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
        if not match:
            fail(f"{inst.getName()} is a {master.getName()}, of no Vt that this script knows")
        flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)]] += 1
    return flavours


# Judge a share of SLVT cells
def judge(label, flavours):
    total = sum(flavours.values())
    if total == 0:
        fail(f"{label} holds no cell")
    share = flavours["SLVT"] / total
    mix = ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if flavours[name])
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} {label}: SLVT {100 * share:.1f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}% ({mix})")
    return verdict == "PASS"


channel = count(blocks["lamprey_channel"])
top = count(blocks["lamprey_ecc"])
whole = Counter({name: COPIES * number for name, number in channel.items()}) + top
results = [judge("lamprey_channel", channel), judge("lamprey_ecc, its own cells", top),
           judge(f"whole block, {COPIES} partitions and the top", whole)]
if not all(results):
    fail(f"{results.count(False)} items over the limit")
print("PASS vt_mix: SLVT within its limit at each level and in total")
