channel-route-5: the partition routed with derived port budgets and timed scan links
====================================================================================

``make channel-route`` at commit 5430d32 on 6 threads: the clock stage and
the routing stage again, on channel-place-6's placement, which was placed
with the constraints before commits b556b24 to 5430d32. The changes that
this run judges are the budgets of ``pw_rd_data`` and the scan outputs
(commit 41a2175), the scan links between clock domains timed in the
functional mode (commit 5430d32), and the routing stage's slew repair
with a 20% margin (commit 0870feb).

From ``reports/route.txt``:

================================ ================ ================
Slack, ps                        channel-route-4  channel-route-5
================================ ================ ================
SS setup, global route           -61.0            -9.6
SS setup, after repair there     -39.4            +2.2
SS setup, routed and extracted   -49.0            -14.7
SS tns, routed                   -681.9           -112.5
SS hold, routed                  +12.7            +1.1
FF hold, after repair at GR      -23.8            -5.1
FF hold, routed and extracted    -23.0            -13.7
FF hold tns, routed              -754.3           -60.7
================================ ================ ================

Global routing ended with no overflow (M2 50.6%, M4 38.9%, M5 34.7%),
against 52 overflows at the east edge in channel-route-4. Detailed
routing ended with no marker after its passes, in 1 h 43 min on 6 threads
with CI and the top's back end sharing the machine (peak 23.2 GB).

The worst setup and hold paths of channel-route-4 came from
``pw_rd_data``'s zero minimum and 608 ps maximum budget; with the derived
budget both moved by about two thirds. The rest is left to the timing ECO.
