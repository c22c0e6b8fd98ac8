top-route-9: the top on the rebuilt partition's routed views, to global route (trial, stopped before detailed routing)
===================================================================================================================

``make top-route`` at commit db6e49a in the main build, not the make
chain's own inputs: ``TOP_PARTITION_DB`` was the partition's
``routed.odb`` (channel-route-7, before its ECO), so the floorplan and
placement read the abstract step's LEF and model of it, and
``TOP_CHANNEL_LIB_SLOW`` and ``_FAST`` were timing views written from that
routed database one corner a session by ``flow/common/views.tcl`` (the
partition's hand-off view script), in place of the final views that the
chain names. The back end ran at 4 threads instead of 8, for memory,
beside the partition's ECO. Against top-route-8 this run has real fast
views of the partition instead of its slow model at both corners.

From ``reports/cts.txt`` and ``reports/route.txt``::

  partition view latency: slow ck_mem 245.6 ps, ck_half 250.0 ps;
                          fast ck_mem 166.7 ps, ck_half 167.5 ps
  after balancing, SS (placement estimate):
    ck_mem  top registers 581.8 ps, skew 121.9 ps; partition flops 615.4 to 631.1 ps
    ck_half top registers 594.9 ps, skew 84.9 ps;  partition flops 604.6 to 609.2 ps
    ck_qtr  top registers 590.9 ps, skew 22.9 ps
    ck_mem minus ck_half at the partition flops: 10.3 to 21.9 ps SS, -49.9 to -35.9 ps FF
  div_sync register: setup slack into the divider 67.2 ps (after setup repair)
  fast corner alone, before hold repair: hold -77.2 ps, tns -124.6 ns
  hold repair there: 10,095 buffers (37,522 to 47,617 cells); hold -43.4 ps, tns -26.8 ns
  global route (both corners): total overflow 1,121 (M6 590, M2 266, M4 265)
    slow setup 0.0 ps; the two-corner session's hold figures mix the corners
  global route again, fast corner alone: setup +35.1 ps, hold -85.6 ps, tns -43.0 ns

The detailed route was stopped as it began: at 4 threads it takes about
two hours (top-route-8), which would have ended after this session.

Findings. The clock stage's hold repair at the fast corner adds 10,095
buffers here, and about as many on the slow model at both corners
(top-cts-12: 37,442 to 47,521 cells). The global route overflows 1,121
times against top-route-8's 125; this run differs from that one in the
fast view, in the back end's thread count (4 here, 8 there up to the
detailed route) and in the commit, and which of them the overflow follows
was not traced. The worst hold paths left after the repair
(``reports/cts_hold_paths.txt``) are ck_qtr to ck_half crossings in
``u_ras_out`` (ck_qtr registers at 340 to 351 ps, the ck_half pending
entries at 411 ps at FF, -27.3 ps) and the memory controllers' write data
into the outer partitions (-19.5 ps). The tree is balanced at SS, where
the divided clocks come within 22 ps of ck_mem at the partition flops; at
FF they come 36 to 50 ps after it, so each hold check from ck_mem or
ck_qtr into ck_half reads that much worse at FF than at SS. Most of the
hold buffers likely follow from that corner-to-corner difference between
the divider's path and the ck_mem path; the paths behind them were not
counted by class.
