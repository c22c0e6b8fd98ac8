# PHY pin on the partition's north edge
# Expect: phy_rd_valid is on the north edge, not the south

# Move the pin's shape to the north edge
bpin = block.findBTerm("phy_rd_valid").getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
die_top = block.getDieArea().yMax()
odb.dbBox.destroy(box)
odb.dbBox.create(bpin, layer, box.xMin(), die_top - 200, box.xMin() + width, die_top)
