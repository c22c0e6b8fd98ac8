# Partition core drawn a third wider at the start
# Expect: FAIL utilization lamprey_channel
start = blocks["start"]
core = start.getCoreArea()
start.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + core.dx() * 4 // 3, core.yMax()))
