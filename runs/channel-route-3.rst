channel-route-3: partition routed to GDS
========================================

``route.tcl`` ran on channel-cts-5 (60,923 cells, 103.0 x 162 um) on 8
threads, with the stock capacity adjustment of 0.25 on M2 to M5. Global
routing left 55 overflows, in the same column just inside the east edge as
channel-route-2, where the ``pw_rd_data`` pins meet their port and hold
buffers::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              371709        197910           53.24%             3 /  0 / 28
  M4              439686        162490           36.96%             2 /  0 / 24
  M5              425493        152525           35.85%             0 /  1 /  3

The first attempt stopped there, because the incremental global route after
repair also raised GRT-0116. Both global routes now pass a small overflow to
the detailed router, and the repaired global route is saved as
``grouted.odb``. The second attempt routed cleanly. Markers after each
detailed routing pass::

  26659 4707 3575 527 238 140 78 34 20 20 20 0

Pass 0 took 18 minutes and pass 1 19 minutes; the whole detailed route took
about 90 minutes at a peak of 24 GB.

Timing, from ``reports/route.txt``:

=============================== ======================= ==================
Figure                          after repair at         after detailed
                                global route            route, extracted
=============================== ======================= ==================
slow setup WNS / TNS            -61.0 / -721.6 ps       -64.2 / -741.9 ps
slow hold WNS                   2.1 ps                  -0.6 ps
fast setup WNS                  67.5 ps                 68.6 ps
fast hold WNS / TNS             -17.8 / -553.7 ps       -14.0 / -245.8 ps
detailed route markers                                  0
=============================== ======================= ==================

Setup is 7.7% of the ck_mem period short at the slow corner, against the
5% aim, and hold at the fast corner is 14 ps short. No ECO was run on the
routed database, so both stay as misses of the sign-off run that follows.
``finish.tcl`` first stopped on DPL-0050 (no filler for the RVT implant)
and now places fillers of all three Vts (232,893 fillers).

.. image:: channel-route-3.png
