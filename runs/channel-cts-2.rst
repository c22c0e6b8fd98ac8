channel-cts-2: chains reordered by clock leaf
=============================================

This run reorders every scan chain by the leaf net at each flop's clock pin
once the tree is built, as channel-cts-1 called for. It started from the
106.2 x 162 um placement with 32 pending-write entries (channel-place-2),
which the floorplan work had put in place meanwhile, so the placement
differs from channel-cts-1 as well. The tree builder's settings and the
repair margins were unchanged.

From ``reports/cts.txt``::

  trim buffers added ahead of early registers: 26
  after balancing the roots and trimming early registers
    ck_mem  slow insertion  335.1 ps, earliest  315.8, latest  350.6, skew  34.7 ps
    ck_half slow insertion  327.4 ps, earliest  303.2, latest  362.2, skew  59.0 ps
  scan chains reordered by leaf: 1989 links between leaves
  after repair, functional mode
    slow setup worst slack -55.9 ps, tns -169.7 ps
    slow hold  worst slack -0.0 ps, tns -0.0 ps
    fast hold  worst slack -8.4 ps, tns -31.9 ps

The 14,034 links now change leaf 1,989 times. Hold repair found 2,472
endpoints and inserted 5,255 buffers, within its limit. The early registers
of each leaf net now share one trim buffer, which took the trim buffers from
561 to 26.

Two setup misses remain, and neither comes from the tree:

* ``pw_rd_valid`` drives the enable of ``u_pending_port.u_read_gate``
  through its port buffer alone. The input delay counts from the mean
  register arrival, while the clock gate is clocked about 140 ps earlier in
  the tree, so the enable misses by 55.9 ps whatever the placement. The
  port is not registered at the pin, as the port rules of the design plan
  require.
* The ``pw_rd_data`` pin registers miss by up to 11.9 ps. Their minimum
  input delay is zero, so hold at the fast corner takes about 40 ps of
  buffers, which grow to about 100 ps at the slow corner, on a 608 ps input
  budget. Both corners also pay 5% on the whole insertion, because the
  input delay counts from another register's clock.

========================= ================= =================
Figure                    channel-cts-1     channel-cts-2
========================= ================= =================
placement                 132.4 x 130 um    106.2 x 162 um
hold endpoints            10,348            2,472
hold buffers              11,435            5,255
placed cells              69,157            62,250
cell area                 10,145.7 um2      9,608.4 um2
fast hold WNS             -26.3 ps          -8.4 ps
slow setup WNS            (not comparable)  -55.9 ps
========================= ================= =================

No routing was done on this database, since the RTL and placement changed
again (16 pending-write entries) before it could start.

.. image:: channel-cts-2.png
