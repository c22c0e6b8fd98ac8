# Flop left without its scan twin
# Expect: case_plain_flop is a DFFHQNx1_ASAP7_75t_L, not a scan flop

# Add a plain flop in the core's corner
flop = odb.dbInst.create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), "case_plain_flop")
core = block.getCoreArea()
flop.setLocation(core.xMin(), core.yMin())
flop.setPlacementStatus("PLACED")
