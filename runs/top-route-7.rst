top-route-7: the top's global route on the partition rebuilt with the pin bands (trial)
======================================================================================

Exploratory, not from make, at commit ea04de0. The partition was built
again by make from the committed floorplan, with the pin bands, through
its clock stage (channel-route-6 goes on from there). The top then ran from
its floorplan, with the partition grid's halo, through placement (the
stock placement of top-place-8), scan stitching, the clock stage and the
first session of its routing stage, on that clock-stage database's
abstract and its slow-corner model from placement parasitics, which stood
in for the fast model too. The clock nets kept their non-default rules
(the default, ``TOP_CLOCK_NDR=keep``). The session was stopped during its
repair at global route, as its figures before the repair were what the
trial was for. Hold figures are not meaningful here, since both corners
read the slow model of the partition.

From ``logs/route.log`` and ``reports/route.txt``::

  clock nets on a non-default rule: 186; no GRT-0273
  global route overflow: M2 19, M4 30, M6 34, total 83
  after global route (both corners in one session)
    slow setup worst slack 1.1 ps, tns 0.0 ps
    fast setup worst slack 32.5 ps, tns 0.0 ps

======================================= ======== ===== ===== ===== =======
Run                                     Rules    M2    M4    M6    Total
======================================= ======== ===== ===== ===== =======
top-route-6, old pins                   off      190   249   1,091 1,530
top-route-5, bands on a patched         kept     288   284   831   1,403
abstract of the old placement
top-route-7, partition rebuilt with     kept     19    30    34    83
the bands
======================================= ======== ===== ===== ===== =======

The partition placed from the banded floorplan puts its pin registers
beside the bands, and with its real abstract the top's crossing buses fit:
the global router's count falls from 1,403 to 83 with the rules kept, and
the router gave up no rule. The overflow is not zero, and the detailed
route, the timing views at both corners and the ECO are still to run on
the rebuilt partition.
