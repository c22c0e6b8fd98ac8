top-place-6: the top placed from the fixed outline figures
==========================================================

The top synthesized from the RTL of commit 1d5ff52 (top cell area 4,720.7
um2 with scan flops, 8.6 um2 more than the outline figure of 4,712.1 um2),
floorplanned from the fixed outline figures of commit 96f6c3c, with the
partition's abstract of channel-signoff-3, on 4 threads.

From ``floorplan.rpt`` and ``place.rpt``::

  die                  743.850 x 164.160 um
  center slot          281.016 x 162.000 um, x from 231.396 to 512.412
  placed cells           36562 (and 12920 taps)
  slot utilization        52.7 %
  setup WNS ck_mem        -2.4 ps
  setup WNS ck_half      302.7 ps
  setup WNS ck_qtr       282.2 ps

The die, the slot and the bump file are those of top-place-5, so the
outline did not move with the RTL change.

.. image:: top-place-6.png
