top-route-10: the top by make on the partition's final views, routed with no marker
===================================================================================

``make top-route TOP_PARTITION_DB=build/lamprey_channel/final.odb`` at
commit ad8f0df in the main build (4 threads to placement, 8 for the back
end, as in ``make signoff``), on the partition of channel-eco-10: its
abstract from ``final.odb`` with its own LEF, and its final timing views,
written one corner a session. This is the make chain's own top, with the
clock network typed CLOCK (top-cts-13).

From ``reports/cts.txt`` and ``reports/route.txt``::

  partition view latency: slow ck_mem 244.2 ps, ck_half 250.4 ps;
                          fast ck_mem 165.9 ps, ck_half 167.2 ps
  balance targets, SS: ck_mem 568.3 ps, ck_half 570.7 ps; 231 balance buffers
  after setup repair, SS (placement estimate):
    ck_mem  top registers 560.6 ps, skew 127.8 ps; partition flops 571.0 to 577.1 ps
    ck_half top registers 571.0 ps, skew 78.3 ps (1); partition flops 565.9 to 567.8 ps (1)
    ck_qtr  top registers 566.2 ps, skew 35.1 ps (1)
  div_sync setup into the divider: 19.3 ps
  FF alone: hold -61.7 ps, tns -33.4 ns before repair; 6,101 buffers; +5.0 ps after
  placed cells 37,598 before the hold repair, 43,699 after
  global route (two corners): overflow 146 (M2 19, M4 28, M6 99); setup 0.0 ps after repair
  global route again, FF alone: setup +40.7 ps, hold -31.1 ps, tns -59.8 ns
  (1) two-corner figures of the divided clocks, about 32 ps early at SS (top-cts-14)

A session at SS alone on ``cts.odb`` (the hold session of
``flow/lamprey_ecc/cts.tcl`` with ``TOP_HOLD_CORNER=slow`` in a scratch
folder) read hold +6.8 ps and setup 0.0 ps in the placement estimate, and
added no buffer.

Against top-route-9 (routed partition views, before the CLOCK typing):
10,095 hold buffers then, stopping at -43.4 ps, and a global-route
overflow of 1,121. Hold at FF reads worse at global route than in the
clock stage's estimate (+5.0 to -31.1 ps, tns -59.8 ns); which paths
account for it was not broken down in this run. Hold is left to the
top's ECO, which has not run.

The detailed route (the second session of ``make top-route``, fast corner
alone, 8 threads) ended with no marker: 19,320, 2,989, 1,961, 141, 30, 22,
22, 0 violations by pass, 1 h 54 min, 23.2 GB at its peak, beside CI and
the trial top-cts-14. ``routed.odb``, ``routed.def`` and ``routed.spef``
were written; the top's ECO, which reads them, has not run. Placed cells
after the route: 44,105.

Hold at global route, traced
----------------------------

Sessions with the fast corner alone on copies of ``cts.odb`` and
``grouted.odb``, the latter routed again globally with the detailed-route
session's settings. In those, nets were set back one group at a time from
their global-route parasitics to the placement estimate::

  cts.odb, estimate, SDC read again after the estimate   +5.0 ps
  grouted.odb, SDC read before any parasitics (route.tcl)  -31.1 ps, -59.8 ns, 4,416 endpoints
  grouted.odb, SDC read again after the estimate           -28.8 ps, -31.0 ns, 3,560 endpoints
  the same, with 168 partition and SRAM feed nets on the estimate   -25.9 ps, -0.21 ns, 44 endpoints
  the same, with only the 8 last hops into partition pins on it     -17.5 ps, -13.9 ns, 2,522 endpoints
  the same, with every data net on the estimate                     -24.6 ps, -34.6 ns, 3,597 endpoints

Half of the drop is the order in ``flow/lamprey_ecc/route.tcl``'s
detailed-route session: it reads the SDC before any parasitics, so
``at_mean_arrival`` takes its ck_mem reference from the earliest registers,
about 10 ps ahead of the mean. Most of the rest is the clock feeds: the
last hops into the outer partitions' clock pins are routed on 60 to 72 um
of M2 despite the clock layer range M4 to M7 (+21 ps on ck_mem, +12 ps on
ck_half at each outer pin), ``sram_fed`` runs 303 um for a 114 um span,
and several ck_half feeds run 1.5 to 1.7 times their span. Data wires
change slack by -1.9 ns in all. Routing the clocks on M5 to M7 made it
worse (-71.9 ps, -38.9 ns). None of these changes was built into the
flow in this run; no detailed route or SS timing was part of the trace.

Picture: ``runs/top-route-10.png`` (``routed.def``, drawn by
``flow/common/layout_image.py``).
