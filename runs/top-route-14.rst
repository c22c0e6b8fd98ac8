top-route-14: the top's clock stage and global route on the current sources and final partition views
=====================================================================================================

``make top-route TOP_PARTITION_DB=build/lamprey_channel/final.odb`` at
commit d86d363 (4 threads to placement, 8 for the back end), on the
partition of channel-signoff-13, from 04:38 UTC. The clock stage is
commit 81538ec's (SLVT BUFx12 padding, SLVT ICGx4 gated branches).

Clock stage (top-cts-19), from ``reports/cts.txt``::

  partition view latency: slow ck_mem 246.1, ck_half 239.4 ps;
                          fast ck_mem 168.9, ck_half 162.5 ps
  FF alone, before hold repair: hold -46.3 ps, tns -2.04 ns
  after: hold +4.4 ps, setup +103.6 ps; 928 hold buffers
  placed cells 39,272 before the hold repair, 40,200 after
  (top-cts-18 on channel-signoff-12's views: -39.5 ps, tns -0.81 ns,
   607 buffers, 40,118 cells)

The two partitions' layouts read the same sign-off figures, but the
rebuilt one's input hold requirements and latencies differ slightly, and
the top's repair follows them.

Global route, from ``logs/route.log`` and ``reports/route.txt``::

  overflow 191: M2 25, M4 30, M6 136 (top-route-13: 217, M2 53, M4 56, M6 108)
  by place: 140 over the inner partitions (M6, whose capacity the router
  halves over a block), 32 in the strip along the die's north edge and 19
  along its south edge (top-route-13's detailed route stalled in those
  two strips)
  two corners loaded: slow setup -10.5 ps (tns -23.9 ps) before repair

A trial beside it, on views written from the rebuilt partition's routed
database before its ECO (a separate work tree), gave hold -52.0 ps before
repair, 1,176 hold buffers and an overflow of 575 (M2 49, M4 30, M6 496),
and was stopped in its detailed-route session to free the machine for
this run.

The detailed-route session, fast corner alone, read at global route::

  setup +87.8 ps, hold -26.3 ps, tns -20.8 ns

Its detailed route was stopped unfinished when the session ended.
