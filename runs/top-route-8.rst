top-route-8: the top routed with no marker on the banded partition (trial)
==========================================================================

Exploratory, not from make, at commit 779d470 in a build folder of its own.
The partition is channel-route-6 (built by make with the pin bands, routed,
before its ECO). The top ran from its floorplan, with the partition grid's
halo, through placement, scan stitching, the clock stage and both routing
sessions, on that routed database's abstract (``flow/lamprey_ecc/abstract.tcl``
with ``TOP_PARTITION_DB=build/lamprey_channel/routed.odb``) and the slow
timing model that the abstract step writes, which stood in for the fast
model too. The clock nets kept their non-default rules (the default,
``TOP_CLOCK_NDR=keep``). The detailed route ran at 4 threads beside the
partition's ECO, for memory; its first pass gave the same 18,527
violations as an 8-thread start that was stopped for memory.

From ``reports/route.txt`` and ``logs/route_detail.log``::

  clock nets on a non-default rule: 189
  global route overflow: M2 22, M4 31, M6 72, total 125
  detailed route: 18,527, 2,463, 1,515, 132, 19, 17, 17, 0 violations by
    pass, 2 h 04 min at 4 threads, 21.3 GB at its peak
  detailed route markers: 0
  placed cells 40057

The top routes in detail with no marker on the 4.5:1 outline for the first
time: the strap ends above the partitions' north pins, 155 of top-route-6's
markers at its tenth pass, are gone with the partition grid's halo, and
the strip below ``u_channel1``, 136 of them there, is clear over the pin
bands. The global route still overflows 125 times (none given up), which
the detailed router cleared.

The timing figures of this run are not the design's: both corners read the
partition's slow model from its abstract step, and the ECO has not run. At
global route, after repair, the worst setup path at SS was a pending-write
read data bit from ``u_pw_store0`` in the center slot (x = 277 um) to
``u_channel0``'s east pin (x = 114 um), an INVx3 driving 82 fF over 165 um
with 1,329 ps of slew at the pin (-74.9 ps), its global route running
through the strip north of ``u_channel1`` on M2 to M5 rather than over it
on M6. Why the repair at global route left it unbuffered was not examined;
the ECO's setup step repairs slew at SS first.

Picture: ``runs/top-route-8.png`` (routed, power grid hidden).

A timing session on the routed top at SS alone, with the extracted
parasitics and the same abstract model (the ECO's opening report, run
alone), read setup +39.5 ps and hold -136.5 ps (tns -102 ns), with 430
pins over the 320 ps slew limit (worst 744.5 ps, at
``u_park_store0.row_word[56]``'s D pin). These figures are not the
design's either: the abstract step writes its model with ideal clocks, so
its clock-to-output arcs leave out the partition's clock tree, which the
views written after the partition's ECO carry. For
``u_channel1/ck_half`` to ``ras_ev_beats[6]`` at SS the abstract model's
arc starts at 114.1 ps and the signed-off views' (channel-signoff-7) at
395.5 ps. The worst hold paths here, from ``u_channel1``'s sideband
outputs into ``u_ras_out.u_collect.event_word`` (-111.9 ps), are that
difference. The top's placement reads the same abstract model in the make
flow (its stages from the scan stitch on read the views).
From commit fbd2309 the abstract step propagates the clocks of a
partition that has its clock trees; the same arc then reads 320.2 ps on
channel-route-6's routed database (placement parasitics).
