top-route-1 and -2: top global routing did not converge
=======================================================

``route.tcl`` ran on the top's clock tree database (top-cts-3, 38,153
cells, hold not repaired) with the routed partition's slow and fast views
and its abstract, on 8 threads, signals on M2 to M7 at the stock 0.25
adjustment. The clock trees of that database were balanced on views written
from the partition after its clock tree, not on the routed partition's.

The global router's first pass left overflow and it went on to extra
iterations, each taking a minute or more. It dropped the non-default rules
of the trunks that feed the partitions' clock pins and of the SRAM stores'
gated clocks to make room::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_channel3_ck_mem_fed_415588
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_channel0_ck_half_fed_315594
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_park_store0.row_word_clock

top-route-1 allowed 50 extra iterations and was stopped after 13, about
20 minutes in. top-route-2 allowed 10 with overflow passed on to the
detailed router, but the router ran its extra iterations again in further
rounds and was stopped after 45 minutes, still in global routing. The
log was buffered, so neither run printed its overflow by layer, and no
congestion report was written.

Nothing after global routing ran: no repair at global route, detailed
route, extraction, fill or GDS of the top.

The congestion sits where the top's clock feeds and the SRAM stores' trees
run, which are the same regions that the clock tree run crowded with
buffers (top-cts-3). The next run should first shorten the feeds to the
partition clock pins and widen the port bands, so that the tree and the
hold buffers that the top needs have room, and only then route.
