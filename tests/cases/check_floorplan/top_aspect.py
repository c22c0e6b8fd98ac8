# Die cut to a 4.1:1 strip
# Expect: die is 4.1

# Raise the die's top edge by a tenth
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(die.dy() * 1.1)))
