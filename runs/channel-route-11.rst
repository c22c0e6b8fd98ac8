channel-route-11: the partition rebuilt at 12 threads, routed with no marker after 37 passes
===========================================================================================

``make channel-views CHANNEL_THREADS=12 CHANNEL_BACKEND_THREADS=12`` at
commit a551908's sources (the pins then set to 12 in commits 1bf6025 and
d7eda17) from an empty build folder on a new machine, from 15:05 UTC.
Synthesis through the clock stage as in channel-signoff-13's build; the
routing stage started at 15:30.

Global route and its repair, from ``reports/route.txt``::

  after repair at global route: slow setup +9.7 ps, slow hold +25.8 ps,
                                fast setup +102.7 ps, fast hold +7.5 ps
  antenna violations after global route: 0

Detailed route, markers at the end of each pass (``logs/route.log``)::

  25435 4872 4222 473 164 77 39 34 34, then 1 for 27 passes, then 0
  elapsed 2 h 55 min (the 6-thread builds: 2 h 10 min), peak 26.5 GB

The last marker stood from the 10th pass to the 36th: M3 spacing between
VDD and net10687 at x 39.42 um, y 149.29 um
(``reports/route_drc.rpt-40.rpt``). Both 6-thread builds of these
sources converged with no such stall, so the partition's stages are
pinned at 6 threads again (commit e336a17).

Extracted after the detailed route::

  slow setup -6.4 ps (tns -8.8 ps), slow hold +26.0 ps,
  fast setup +100.5 ps, fast hold +6.4 ps
  (left for the ECO's setup step, as on the earlier builds)

The routed database was first kept in ``snapshot/lamprey_channel``
(``make channel-snapshot CHANNEL_SNAPSHOT_STAGE=routed``, commit b0e7469).
Its read step was run once on a scratch folder: the database wrote the
DEF back, had the snapshot's facts, and its extraction gave every net the
same total capacitance as the routing stage's (the SPEF files differ only
in the order of their name maps).

The ECO stages then ran on in the same build at 12 threads, at the lowest
priority beside CI, from ``reports/eco.txt`` and the logs::

  setup step: -6.4 ps -> +7.8 ps slow before its route, 58 cells
  shift step: hold -0.8 -> +5.0 ps fast, 395 cells; route markers 0
  Vt step: 11 cells swapped; func setup +15.1 ps slow, hold +21.4 ps
           slow and +5.0 ps fast; shift hold +5.0 ps fast

The final database and its views (20:41 to 20:47 UTC) replace the routed
one in ``snapshot/lamprey_channel`` (``make channel-snapshot``). No
sign-off has run on this build, and ``make channel-restore`` has not run
on the final snapshot.

.. image:: channel-route-11.png
