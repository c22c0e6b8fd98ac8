# Outer partition moved away from its neighbour
# Expect: channel between u_channel0 and u_channel1

# Shift u_channel0 2 um west
partition = block.findInst("u_channel0")
partition.setPlacementStatus("PLACED")
x, y = partition.getLocation()
partition.setLocation(x - 2 * dbu, y)
