top-route-6: the top on the signed-off partition, through global route and sixteen detailed-route passes (stopped)
==================================================================================================================

The top's chain from synthesis to detailed routing on the signed-off
partition (channel-eco-7, channel-signoff-7: the evenly spread pins, no
pin bands), with make's recipes. Since the committed partition floorplan
now places the pins in bands, the partition's files were held as they are
(``make -o`` on its final database, abstract, views, GDS and chains) and
its abstract was taken from ``TOP_PARTITION_DB=build/lamprey_channel/final.odb``.
Placement 4 threads, the back end 8. Commit 014ffbd, then 7b8288b for the
routing stage.

Place, stitch and clock tree (014ffbd)
---------------------------------------

From ``place.rpt`` and ``reports/cts.txt``::

  placed cells 36433 (and 12920 taps), slot utilization 52.7 %
  setup WNS at placement: ck_mem 74.2 ps, ck_half 386.3 ps, ck_qtr 225.0 ps
  clock stage, after setup repair (both corners in one session)
    slow setup worst slack 0.0 ps, tns 0.0 ps
    ck_mem  slow: top registers 589 ps mean insertion, partition flops 612.0 to 627.5 ps (limit 590)
    ck_half slow: top registers 615.5 ps, partition flops 615.0 to 618.7 ps (limit 710)
    ck_mem minus ck_half at the partition flops, slow: -5.6 to 10.3 ps; fast: -44.9 to -30.7 ps
    div_sync register: clock at 595.4 ps slow, setup slack into the divider 36.4 ps
  fast corner alone, hold repair capped at 20% more cells
    before: hold -66.2 ps, tns -71,456 ps; after: hold -7.3 ps, tns -18.4 ps; setup +44.3 ps
  placed cells 48172

Global route
------------

With the clock nets kept on their non-default rules (the default since
top-route-5), the router gave them up one net at a time, each after ten
more extra iterations (GRT-0273): four nets in 35 minutes. That session
was stopped, and the stage now takes a switch, ``TOP_CLOCK_NDR=off``, with
which it ran again (208 nets taken off, 17 minutes)::

  overflow: M2 190, M4 249, M6 1091, total 1530
  after repair at global route (both corners in one session)
    slow setup worst slack 0.0 ps;  slow hold -100.9 ps
  at global route, fast corner alone
    setup worst slack 25.5 ps;  hold worst slack -67.8 ps, tns -35,160 ps

Setup is met at global route, for the first time at the top on the 4.5:1
outline. Hold is left to the ECO's hold steps, as planned.

Detailed route (stopped)
------------------------

Markers after each pass (``logs/route_detail.log``), 22 minutes for the
first pass and about 3 to 4 minutes each from the seventh, 23 GB::

  21276 4643 3621 976 732 594 532 526 483 480 361 358 324 291 291 274

At the tenth pass (``route_drc.rpt-10.rpt``) 291 markers stood in two
places:

* 155 at the partitions' north edge (y = 158.6 um), shorts and spacing
  against VDD on M5 and M6. The core grid's M5 straps in the strip above
  the partitions ended 0.1 um above the partitions' north pins, some at
  a pin's own x (``u_channel1/mc_rd_data[19]`` at x = 136.512 um under the
  VDD strap at 136.512 to 136.632 um). Commit 0743fb5 gives the partition
  grid a halo of 1.08 um on the north and south edges, which removes only
  those strap ends (the rails and M6 straps were checked unchanged on
  the floorplan).
* 136 in the south strip below ``u_channel1`` at x = 150 to 170 um, M2 to M4
  shorts between signal nets, among the port buffers of ``phy1``. Cell
  density there (42% of the strip's area, 115 partition pins in 20 um) is
  no higher than beside it. The global route's congestion report of the
  detailed-route session (``congestion_hold.rpt``, 1,866 gcells over)
  puts 720 of its horizontal overflows over ``u_channel1`` at x = 140 to
  180 um and 146 in the strip below it, and the mirror image over
  ``u_channel2`` at x = 580 to 600 um (360 and 133); the nets named there
  are ``u_park_store0.park_data`` and ``u_park_store3.park_data``, the
  outer partitions' park buses, beside ``phy1`` and ``phy2`` data. The
  hotspot is therefore where the outer partitions' buses, whose pins this
  partition spreads evenly over its edge, cross the inner partitions and
  spill into the strip below them, the crossing that the pin bands of the
  committed floorplan address.

The pass count fell by about 10 markers a pass, so that the router would
have run all its passes; the session was stopped after the sixteenth, and
no routed database was written. The top's ECO, finish and sign-off did
not run on this layout.
