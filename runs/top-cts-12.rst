top-cts-12: the top's clock stage on the partition's clock-stage abstract (exploratory)
======================================================================================

``make top-cts`` at commit abe5d07 in a second checkout, on the partition
rebuilt by make at that commit through its clock stage (identical to
channel-route-6 up to there: 53,632 placed cells, +6.2 ps; 60,193 cells
after the tree, +9.2 ps), with ``TOP_PARTITION_DB`` set to the partition's
``cts.odb`` and both ``TOP_CHANNEL_LIB_SLOW`` and ``TOP_CHANNEL_LIB_FAST``
set to the abstract step's model, which is written at the slow corner
alone. Its fast-corner figures therefore use slow partition delays and are
not the design's. 4 threads for the placement, 8 for the clock stage.

From ``reports/cts.txt``, placement estimate, slow corner::

  partition view latency (model): ck_mem 194.8 ps, ck_half 199.3 ps
  balance buffers added: 170, leaf delay buffers 2, SRAM feed buffers 53
  after balancing, SRAMs on the register tree
    ck_mem  registers insertion 531.5 ps, 490.4 to 610.6, skew 120.1 ps
    ck_mem  partition flops 543.5 to 560.1 ps (pin plus model latency)
    ck_half registers insertion 528.1 ps, skew 85.1 ps; partition flops 543.0 to 546.6 ps
    ck_qtr  registers insertion 524.3 ps, skew 35.9 ps
    ck_mem minus ck_half at the partition flops: 0.5 to 13.5 ps
  div_sync register: setup slack into the divider 31.9 ps
  before repair: setup 0.0 ps, hold -125.9 ps (tns -3.3 ns)
  fast corner alone (slow partition model): hold -91.4 ps before repair, -24.8 ps after
  placed cells 47,521

After the fast session's hold repair, the slow corner's hold reads +8.9 ps
(worst u_ras_out.u_framer.word_last to a ck_half pending entry), from a
scratch session on ``cts.odb`` with the slow views and the placement
estimate.

Finding: the abstract step's model gives the partition's clock tree paths
as 170.0 to 219.5 ps (ck_mem, rise, min and max) at the slow corner, where
the partition's own clock stage reports 268.5 to 296.5 ps at its
registers (``lamprey_channel/reports/cts.txt``). The top balances its
registers to the model's latency, so on this model the partition flops
would come about 80 ps later than the report above gives. The top's
back end reads the partition's hand-off views, written one corner a
session, and not this model; the model serves the top's placement, and
the trials that start before the partition's views exist (top-route-8,
top-eco-1). The cause of the difference in the model was not traced.
