top-place-5: the top on the 4.5:1 outline
=========================================

The partition's floorplan now solves its height for a 4.5:1 strip from its
own synthesized area and the top's (107.73 x 154.44 um on the netlists of
commit 014f7fc), and the top floorplan builds the strip around the
partition's abstract from its placement, with the new M8/M9 mesh and bump
file and the partition's tap master. Placed on 4 threads, as CI does.

From ``floorplan.rpt`` and ``place.rpt``::

  top cell area         4712.1 um2
  SRAM area            18960.5 um2
  partition            107.730 x 154.440 um
  center slot          281.016 x 162.000 um, x from 231.396 to 512.412
  die                  743.850 x 164.160 um
  placed cells           36657, slot utilization 52.7 %
  setup WNS ck_mem  -2.4 ps, ck_half +302.7 ps, ck_qtr +260.9 ps

The floorplan check passes, with the strip at 4.53:1 (122,110 um2 against
the 122,500 um2 goal) and both plain channels under 10 um. The grid stage
finds every bump feed point on an M9 strap of its net.

.. image:: top-place-5.png

The top's cell area grew from 4,482 to 4,712 um2 with the fix that keeps
parked slots named across ``rst_mem_n`` (commit 014f7fc). Because the
partition's height is solved from the top's netlist, a later change of the
top's RTL moves the partition's outline as well; fixing the strip to the
frozen areas, with the slot's utilization absorbing later changes, would
decouple them.
