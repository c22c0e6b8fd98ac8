# Center slot widened
# Expect: center slot at

# Move the east partitions 80 um further east
for name in ("u_channel2", "u_channel3"):
    partition = block.findInst(name)
    partition.setPlacementStatus("PLACED")
    x, y = partition.getLocation()
    partition.setLocation(x + 80 * dbu, y)
