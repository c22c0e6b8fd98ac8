top-route-3: the top routed with no detailed-route marker
=========================================================

``route.tcl`` on top-cts-5, in two sessions on 8 threads: global routing
and setup repair with both corners, then global and detailed routing with
the fast corner alone, then one timing session per corner on the extracted
parasitics. The partition's final views (channel-route-3) and abstract.

Changes from top-route-2
------------------------

* The clock tree's non-default rules are taken off before global routing
  (327 nets). With them, the router gave up one net's rule after every ten
  extra iterations and had not finished in 45 minutes; without, it
  finished in about 7 minutes.
* M6 and M7 keep their whole capacity (top-place-4), and the logic stays in
  the slot.
* Hold repair at global route was tried in the fast corner's session with a
  cap of 5% more cells. It placed about 35 buffers a minute against a tns of
  -203,078 ps, and was stopped; the stage now leaves hold unrepaired.

Figures
-------

From ``logs/route.log``, ``logs/route_detail.log`` and ``reports/route.txt``::

  global route: total overflow 591 (M6 534), 7 minutes
  after repair at global route (both corners in one session)
    slow setup worst slack -38.3 ps, tns -140.9 ps
  at global route, fast corner alone
    hold  worst slack -162.5 ps, tns -203078.3 ps
  detailed route: 15626, 2448, 1829, 102, 6, 0 violations over six passes, 53 minutes
  detailed route markers: 0
  placed cells 43075
  after detailed route, extracted, slow corner alone
    setup worst slack -80.8 ps, tns -709.6 ps
    hold  worst slack -148.4 ps, tns -13076.9 ps
  after detailed route, extracted, fast corner alone
    setup worst slack 82.3 ps, tns 0.0 ps
    hold  worst slack -150.2 ps, tns -275467.4 ps

Diagnosis
---------

Hold read +2.3 ps in the clock stage's placement estimate and -162.5 ps at
global route on the same database. A session on the global-routed database
at the fast corner timed it both ways: -119.6 ps (tns -432.8 ps) with the
placement estimate, -162.5 ps (tns -203,078 ps) with global-route
parasitics. The worst paths show ck_half registers 328 ps apart::

  u_cfg_regs.cfg_lane_map[66] (clock 497.0 ps) -> u_cfg_regs.packet[226]/SI (clock 825.0 ps)   -162.5 ps

The registers behind clock gates sit on subtrees that the tree stage built
without balancing them against the ungated ones, and on routed wires they
come in far later than the estimate said. The same gap puts the partition
pins behind the memory controller ports about 100 ps short of hold
(``mc0_wr_valid`` into ``u_channel0``, -104.0 ps). Setup misses at the slow
corner are the scan outputs of ``u_channel3`` (-80.8 ps, ``scan_out[0]``),
timed in the functional mode.

The next change is to the tree: balance the gated branches with the
ungated ones, and judge it on global-route parasitics before detailed
routing, where hold can then be repaired with room.

.. image:: top-route-3.png
