# Cell against an SRAM
# Expect: lies within 1.0 um of u_park_store

# Put a buffer against the east side of a data SRAM
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUF"))
box = sram.getBBox()
cell.setLocation(box.xMax(), box.yMin() + 10 * dbu)
