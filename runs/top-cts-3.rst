top-cts-3: trees balanced across the hierarchy, hold in a fast session
======================================================================

This run builds the trees as top-cts-2 called for and balances them from
measured arrivals at the slow corner. The views were the early ones of
top-cts-1, whose clock tree paths give the partition's own latency as
288.5 ps on ck_mem and 326.7 ps on ck_half at the slow corner (181.3 and
196.0 at the fast one), the mean of the shortest and longest path.

From ``reports/cts.txt``::

  trim buffers added ahead of early registers: 1082
  balance buffers added: 95
  SRAM feed buffers: 50, delay buffers: 77
  after setup repair
    ck_mem  slow registers  insertion  901.0 ps, earliest  859.4, latest  927.8, skew  68.4 ps, 5302 registers
    ck_mem  slow partition flops from  880.4 to  903.0 ps, skew with the top's registers  68.4 ps
    ck_half slow registers  insertion  888.1 ps, earliest  848.0, latest  927.6, skew  79.6 ps, 2480 registers
    ck_half slow partition flops from  884.1 to  904.6 ps, skew with the top's registers  79.6 ps
    ck_qtr  slow registers  insertion  905.3 ps, earliest  881.3, latest  915.3, skew  34.0 ps, 434 registers
  scan chains reordered by leaf: 886 links between leaves
  after setup repair, functional mode
    slow setup worst slack -495.2 ps, tns -989.5 ps
  before hold repair, fast corner alone
    setup worst slack -61.2 ps, tns -121.5 ps
    hold  worst slack -75.7 ps, tns -68480.7 ps

Every SRAM leads its input registers by 36 to 52 ps at the fast corner.

Cause
-----

The trees are balanced to within 80 ps across the hierarchy, but at about
900 ps of insertion at the slow corner, against the specification's 590 ps.
Three parts add up: the root, where the matched BUFx2 and AO22x2 bring
``mem_clock`` to about 105 ps and the divider's clock-to-output (84 ps on
an SDFHx1) brings ``half_clock`` later still; feeds to the partitions of
up to 330 um at about 80 ps a BUFx24 stage in the placement estimate; and
the partition's own 289 to 327 ps, which the top's registers must then
match.

At that insertion, two kinds of path miss:

* Setup at the slow corner, 14 endpoints. ``div_sync`` is budgeted at
  300 ps from the mean register arrival, about 900 ps, but loads the
  divider's flops, which stand on the root net about 40 ps from the port.
  No placement change closes that, and it misses by about 170 ps even at
  590 ps of insertion. The RTL or the constraints must change (a register
  for ``div_sync`` on the ck_mem tree ahead of the divider, or a budget
  that counts from the divider).
* Hold at the fast corner, 3,854 endpoints: 290 crossings from ck_mem into
  ck_qtr in ``u_ras_out``, 234 into ``u_pw_store2``, and about 3,000
  partition input pins behind the PHY and memory controller ports, whose
  minimum input delay is zero. With 5% OCV on 550 to 600 ps of insertion at
  the fast corner, each needs about 30 to 70 ps of buffers.

Hold repair with both corners loaded ran out of buffers (RSZ-0060) three
times, at -172 ps. In that session the divided clocks took the slow
corner's latency up to the divider at the fast corner too, so ck_half
showed 594 ps against 516 ps for ck_mem. Hold is now repaired in a session
with the fast corner alone, with a buffer limit of 60%.

That session met hold in the placement estimate, and then legalization
failed::

  [INFO RSZ-0032] Inserted 12851 hold buffers.
  [INFO DPL-0034] Detailed placement failed on the following 702 instances:
  [INFO DPL-0035]  input431
  [INFO DPL-0035]  hold29750
  [ERROR DPL-0036] Detailed placement failed.

The 702 cells are port buffers and hold buffers of the partition input
pins. They stand in the north and south bands, which the floorplan sizes
for the port buffers alone (2.43 and 3.24 um), so the stage wrote no
``cts.odb``. The cause to remove is the insertion delay: at 590 ps the OCV
share of each input's hold would be about a third smaller, and the feeds
and the register trees are what to shorten first.

======================= ============= ============= =============
Figure, slow corner     top-cts-1     top-cts-2     top-cts-3
======================= ============= ============= =============
ck_mem insertion        1,336 ps      966 ps        901 ps
ck_mem skew, top        512 ps        1,418 ps      68 ps
ck_half insertion       1,772 ps      688 ps        888 ps
partition flops         882-1,004 ps  894-923 ps    880-905 ps
setup WNS               not reached   not reached   -495 ps
======================= ============= ============= =============

================================ =============================
Figure, fast corner alone        top-cts-3
================================ =============================
hold endpoints before repair     3,854
hold WNS / TNS before repair     -75.7 ps / -68,481 ps
hold buffers inserted            12,851
cells that could not be placed   702 (DPL-0036)
================================ =============================

Not checked: hold in the shift mode, and the clock slew limit. No routing
was reached. The picture is ``cts_setup.odb``, the two-corner session's
database after setup repair.

.. image:: top-cts-3.png
