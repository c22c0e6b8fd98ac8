channel-route-6: the partition built by make with the pin bands, through its routing stage
==========================================================================================

``make channel-route`` from synthesis on a checkout of commit 014ffbd, in a
build folder of its own, 6 threads: the first build of the partition from
the committed floorplan, whose center-side pins stand in bands per bus.
The signed-off partition (channel-eco-7, channel-signoff-7) keeps the
evenly spread pins and stays in the main build.

From ``reports/floorplan.txt``, ``place.txt``, ``cts.txt`` and ``route.txt``::

  die 107.730 x 154.440 um, core 105.570 x 152.280 um, utilization 52.0% with scan flops
  east (center-side) bands, M4 fill 38% each:
    pw_request 264 pins, 120.36 to 153.36 um
    pw_read    257 pins,  88.24 to 120.36 um
    spine      163 pins,  67.86 to  88.24 um
    park       293 pins,  31.24 to  67.86 um
  placement: 53,632 cells (and 2,260 taps), 53.9%; setup +6.2 ps at SS
  clock stage: ck_mem 284.4 ps insertion, skew 27.9 ps; ck_half 277.1 ps, skew 39.3 ps (SS)
    after repair: slow setup +9.2 ps, fast hold +8.4 ps, slow hold +13.9 ps; 60,193 cells
  global route: no overflow
    after global route:  slow setup -29.0 ps, fast hold -7.2 ps
    after repair there:  slow setup +10.1 ps, slow hold +21.6 ps, fast hold +4.3 ps

Detailed route, markers after each pass (``logs/route.log``), about 1 hour
50 minutes for the whole stage, 23 GB::

  25421 4807 3681 331 152 45 35 35 0
  detailed route markers: 0
  after detailed route, extracted (both corners in one session)
    slow setup worst slack -10.7 ps, tns -54.2 ps
    slow hold  worst slack  19.4 ps
    fast setup worst slack  96.1 ps
    fast hold  worst slack   5.6 ps

The stage ends where channel-route-5 ended (setup a few ps short, to be
taken by the ECO's setup step). The ECO, finish, views and sign-off have
not run on this layout; its ECO's setup step was started at the end of the
session and is not recorded.

``channel-route-6.png`` is its placement, from the placement stage.

The top's trial on this partition's clock-stage abstract overflowed 83
times in global routing with the clock rules kept (top-route-7).
