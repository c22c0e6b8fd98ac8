# Memory-controller pin on the south edge
# Expect: mc1_cmd_valid is on the south edge

# Move the pin's shape to the south edge
bpin = block.findBTerm("mc1_cmd_valid").getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
odb.dbBox.destroy(box)
odb.dbBox.create(bpin, layer, box.xMin(), 0, box.xMin() + width, 200)
