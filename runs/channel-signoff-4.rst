channel-signoff-4: the partition of channel-route-5 signed off without its ECO
=============================================================================

``signoff run signoff/lamprey_channel.toml -j 6`` (no ``--record``) at
commit 7d7c35a on channel-route-5. The ECO's setup step had crashed the
resizer on this database (signal 11 in ``Resizer::stitchTrees``, called
from the buffer-removal move; commit 7d7c35a skips that move), and was not
run again, so the routed database was copied in place of ``eco.odb`` by
hand and then taken through ``finish.tcl`` and the three view sessions.

Verdict::

  SIGNOFF FAIL lamprey_channel (not signed off): 23 passed; failed: clocks, constrained; open: slack, electrical, record
  figures: die_area_um2=16638 cell_area_um2=9300.9 power_mw=18.764 setup_slack_ns=-0.014683 hold_slack_ns=-0.04709

The two failures are stale pending rows: the clock-pin slew and the
constrained check now pass, and their rows were removed. Against
channel-signoff-3:

============== ============================================ ==============================================
Check          channel-signoff-3                            channel-signoff-4
============== ============================================ ==============================================
constrained    9 scan links between domains unbounded       passes (links timed, free_scan_links)
clocks         64.3 ps clock slew at TT on 1 pin            passes
setup SS       -53.5 ps (pw_rd_data), 88 endpoints          -14.7 ps (slot_index to copy_data), 17
output setup   -72.8 ps (scan_out)                          passes (300 ps budget)
hold FF        -20.9 ps (pw_rd_data), 102 endpoints         -11.0 ps (scan_in[4] to a ck_half SI), 8
hold, shift                                                 -46.9 ps at FF, 841 endpoints
electrical     40 pins over 320 ps at SS                    19 at SS, all scan enable pins
============== ============================================ ==============================================

The shift mode's hold misses are new: the routing stage repairs chain hold
under the functional constraints with the scan controls free, where each
clock's own scan links are now false, so only the links between domains
were repaired. The remaining data slew misses are all on the scan enable
tree, which the repairs keep out. DRC, LVS, IR, equivalence, rtl, gatesim
(24 of 24), bench, coverage and mutants pass.

.. image:: channel-route-5.png
