channel-route-4: the partition routed on the 4.5:1 outline
==========================================================

``make channel-route`` on channel-place-6 (107.73 x 154.44 um), 8 threads,
with the constraints as they stood at commit d58a248 (the scan outputs were
still declared false in the functional mode then; commit 16f9a5b dropped
that line). Global routing kept 52 overflows after its 50 extra
iterations, at the east edge where the center-side pins meet their port
and hold buffers, as in channel-route-3 (55)::

  M2 15, M4 33, M5 4 overflows; total usage 48.6%

Detailed routing ended with no marker after 7 passes in 77 minutes
(9 h 16 min of CPU; peak 24.8 GB), with another back end and CI sharing
the machine.

From ``reports/route.txt``:

================================ ================ ================
Slack, ps                        channel-route-3  channel-route-4
================================ ================ ================
SS setup, global route           -58.1            -61.0
SS setup, after repair there                      -39.4
SS setup, routed and extracted   -64.2            -49.0
SS tns, routed                   -741.9           -681.9
FF hold, routed and extracted    -14.0            -23.0
FF hold tns, routed              -245.8           -754.3
================================ ================ ================

The routed figures go to the timing ECO (channel-eco-3). Hold is worse
than on the 162 um outline, and setup better; both are the two-corner
session's figures, which for the partition match a session of each
corner, since both clocks enter at pins.
