# Half of the partition's LVT and RVT cells swapped for their SLVT twins
# Expect: FAIL lamprey_channel: SLVT
import re
block = blocks["lamprey_channel"]
library = block.getDataBase()
for index, inst in enumerate(block.getInsts()):
    twin = library.findMaster(re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", inst.getMaster().getName()))
    if index % 2 == 0 and twin is not None:
        inst.swapMaster(twin)
