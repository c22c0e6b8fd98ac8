# Partition core drawn a third larger
# Expect: core at

# Stretch the core east by a third
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + core.dx() * 4 // 3, core.yMax()))
