channel-cts-1: clock trees on chains stitched by location
=========================================================

The first clock tree run started from the 132.4 x 130 um placement with 32
pending-write entries (55,219 placed cells). ``scan_stitch.tcl`` had cut each
clock domain into vertical strips, one a chain, and ordered every strip row
by row. ``cts.tcl`` built both trees, added one BUFx4 at the ck_mem root to
meet ck_half, delayed the registers that arrived more than 20 ps early, and
then repaired setup and hold at the slow and fast corners with the scan
controls left free.

The trees came out as follows (``reports/cts.txt``)::

  after balancing the roots and trimming early registers
    ck_mem  slow insertion  330.7 ps, earliest  310.4, latest  343.0, skew  32.5 ps
    ck_half slow insertion  317.2 ps, earliest  300.9, latest  349.0, skew  48.1 ps
  before repair
    slow hold  worst slack -64.9 ps, tns -39610.1 ps
    fast hold  worst slack -50.6 ps, tns -48425.4 ps

Hold repair then stopped at its buffer limit::

  [INFO RSZ-0046] Found 10348 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 11435 hold buffers.

Cause
-----

The hold endpoints within 10 ps of failing were counted on this tree before
repair. At the fast corner 8,690 of the 10,542 were SI pins, that is links of
the scan chains. A strip of the placement holds flops of many clock gates,
and the row-by-row order steps from one leaf net to another at almost every
link. Two leaves have their own skew, and the 5% variation applies to every
buffer below their common point, so a QN to SI link, which has almost no
delay of its own, fails hold. The other 1,852 were data pins, mostly the pin
registers of inputs, whose minimum input delay is zero.

Fix
---

The chains keep their flops and pins, but ``cts.tcl`` now walks each chain
again once the tree is built: the flops are grouped by the leaf net at their
clock pin, the groups are walked up the west half of the chain's extent and
down the east half, and the flops of a group follow one another. The chain
description is written again with the new order. See channel-cts-2.

============================ =================
Figure                       channel-cts-1
============================ =================
hold endpoints before repair 10,348
hold buffers                 11,435
placed cells after repair    69,157
cell area after repair       10,145.7 um2
fast hold WNS after repair   -26.3 ps
slow hold WNS after repair   -12.7 ps
============================ =================

The setup figures of this run are left out: the report then took the worst
slack of one path group only, which was mended before the next run. No
routing was done on this database.

.. image:: channel-cts-1.png
