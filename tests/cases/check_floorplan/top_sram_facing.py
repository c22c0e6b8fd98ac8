# SRAM turned away from its neighbour
# Expect: do not face each other

# Flip one pending-write SRAM in its own footprint
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
sram.setPlacementStatus("PLACED")
box = sram.getBBox()
sram.setOrient("MY" if sram.getOrient() == "R0" else "R0")
sram.setLocation(box.xMin(), box.yMin())
