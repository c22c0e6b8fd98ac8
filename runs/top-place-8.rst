top-place-8: repeaters kept out of the strips above and below the partitions (trial, rejected)
==============================================================================================

Exploratory, not from make. The top's floorplan, grid (with the partition
grid's halo of commit 0743fb5) and placement ran on an abstract of the
partition rebuilt with the pin bands, taken at its clock stage (its
slow-corner model from placement parasitics), at commit ea04de0, placement
on 4 threads. A second placement from the same scan database kept the
repeaters of the long nets out of the strips above and below the four
partitions: blockages over the strips from after the first legalization
to the end of the two design repairs, the port buffers fixed meanwhile.
Each placement was then routed globally alone, without clock trees, with
the routing stage's layers and adjustments (overflow summed from the
congestion reports, by where each gcell stands).

============================ ======= ================= =================
Placement                    total   over/among parts  strips (north)
============================ ======= ================= =================
stock (repeaters free)       122     90                32
strips blocked               209     175               34
============================ ======= ================= =================

With the strips free, 225 and 240 repeaters stood in the north strips of
``u_channel1`` and ``u_channel2`` and 73 and 30 in the south strips; with
them blocked, none, and they moved into the channels beside the inner
partitions, where the overflow over and among the partitions doubled. The
setup figures of the two placements were the same (ck_mem 119.7 ps). The
idea was rejected and ``place.tcl`` is unchanged.

On this abstract, with the pin bands, the placement's global route
overflows 122 times against 1,530 for top-route-6 on the evenly spread
pins (after its clock stage).
