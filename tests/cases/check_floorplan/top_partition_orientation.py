# East partition not mirrored
# Expect: u_channel2 is R0, not MY

# Turn u_channel2 back to R0 in its own footprint
partition = block.findInst("u_channel2")
partition.setPlacementStatus("PLACED")
box = partition.getBBox()
partition.setOrient("R0")
partition.setLocation(box.xMin(), box.yMin())
