top-cts-10: a tree for the top's registers, balanced by branch
==============================================================

``cts.tcl`` on the stitched top of top-cts-9 (4.5:1 outline, lockup
latches), with the timing views of the rebuilt partition (view latency
250.6 / 281.6 ps for ck_mem / ck_half at SS, 173.9 / 182.2 ps at FF), on 6
threads. The stage was run in five versions:

- a, the committed script, stopped after the tree builder to read the
  arrivals
- b, the new branch structure, stopped in its balancing
- c, b with the band registers split off and a feed root for each side
- d, c with the SRAM feed moved back to the root net, the balance delay
  placed at the far end of a head's wire and a step for early leaves,
  run through hold repair
- e, d with the band heads fed from the slot-corner stations and the
  balance gap closed in steps

Versions d and e were then judged at global route, each corner in a
session of its own (the routing stage's layers, three congestion
iterations). In the two-corner session of the stage, the divided clocks
take the slow latency up to the divider at FF too, so the stage's FF
figures of ck_half and ck_qtr are not used. A first fast-corner judgement
of d read the slow session's guides back with ``read_guides``, and its
figures disagreed with a session that routed on its own (the outer
partitions' pins 40 ps ahead of the inner ones), so it was discarded.

Cause
-----

The tree builder skipped all three root nets::

  [WARNING CTS-0105] Net "ck_half_root15801" already has clock buffer ck_half_feed_root15810. Skipping...
  [WARNING CTS-0105] Net "ck_qtr_root15802" already has clock buffer ck_qtr_root_driver15802. Skipping...
  [WARNING CTS-0105] Net "ck_mem_root15800" already has clock buffer ck_mem_feed_root15803. Skipping...

It skips a net that a resizer-inserted buffer of its own buffer list
drives or loads, and the root drivers and feed roots are such buffers. A
trial on the ck_qtr root net built the net once the driver was marked as a
netlist cell, or given a master outside the list. The root nets carry
every ungated register and every clock gate of the top (983 registers and
16 gates on ck_mem, 1,102 and 33 on ck_half, 45 and 4 on ck_qtr), so none
of them got a tree. The long-wire repair of ``clock_tree_synthesis
-repair_clock_nets`` then strung repeaters along each net (29 buffers on
the ck_mem and ck_half root nets), and every register took the arrival of
its place on that chain (a, ck_mem, SS):

=============== ========= ============= ========== ==================
Repeaters ahead Registers Arrival (ps)  Mean (ps)  Distance from the
                                                   root (um)
=============== ========= ============= ========== ==================
0               33        45 to 310     290        2 to 148
1               2,249     295 to 535    472        2 to 285
2               1,162     370 to 597    543        9 to 207
3               706       465 to 614    585        104 to 278
4               151       532 to 567    552        125 to 159
5               1,044     610 to 803    778        165 to 290
=============== ========= ============= ========== ==================

The late tail is the 1,024 registers behind the ``rd_data`` and
``request_data`` gates of ``u_pw_store2`` and ``u_pw_store3`` (x 438 to
511 um, y 90 to 157 um). Their gates hang on the fifth repeater and add
the gate and three levels of their own tree: 764 to 803 ps. The early end
is the registers on the root driver's own net, from 296 ps. The 4,571
trim buffers of top-cts-9 and its 270 ps of balance buffers at the
partition pins followed from this chain, not from distance.

Changes
-------

Each clock's loads on its root net are moved to heads marked as netlist
cells, so that the tree builder builds their nets: one BUFx24 for the
ungated registers in the slot, one for the clock gates (both in the clock
root's fence), and in e one at each slot-corner station for the registers
in that band. Balancing is by branch, against one target per domain fixed
in the first pass (ck_qtr with ck_half): a clock's gates together at
their head, then each gate at its clock pin, each ungated tree at its
head, and each partition at its pin. Leaves of the ungated trees more than
30 ps ahead of the target are delayed at their buffer. The trim step is
gone. Each side has its own partition feed root, and the SRAM feed stays
on the root net.

Figures at the placement estimate
---------------------------------

After the tree builder, SS, in ps:

============================ ============ ============ ============ ============
Figure                       a            b            c, d         e
============================ ============ ============ ============ ============
ck_mem registers             295 to 803   378 to 562   300 to 484   323 to 485
ck_half registers            204 to 629   363 to 502   302 to 414   299 to 414
ck_qtr registers             206 to 337   242 to 347   242 to 347   242 to 347
ck_mem pin, inner / outer    516 / 588    291 / 363    310 / 382    293 / 361
ck_half pin, inner / outer   371 / 444    271 / 343    267 / 339    284 / 340
ck_mem feed root output                                189          165
============================ ============ ============ ============ ============

In c and d a long-wire repeater sat on the ck_mem root net ahead of the
feed roots (``max_length15832``, 23 ps), and the band heads' inputs hung
behind two more, so that a band head's output came at 317 ps against
168 ps for the slot's head. Feeding the bands from the stations in e
removed both.

After balancing, SS:

============================== ============ ============ ==============
Figure                         c            d            e
============================== ============ ============ ==============
target ck_mem / ck_half (ps)   636 / 622    636 / 622    612 / 622
ck_mem registers, mean (ps)    623          620          595
ck_mem registers, range (ps)   587 to 727   588 to 728   564 to 666
ck_half registers, mean (ps)   623          623          620
ck_half registers, range (ps)  566 to 789   589 to 726   582 to 672
ck_qtr registers, mean (ps)    606          606          606
band branches (ps)             697 to 785   697 to 727   595 to 644
balance buffers                166          166 + 4      172 + 4
SRAM feed / delay buffers      53 / 0       53 / 103     53 / 86
SRAM lead at FF (ps)           -82 to -8    33 to 51     32 to 51
============================== ============ ============ ==============

Version b's balancing took the latest branch of each pass as its target,
chased its own overshoot and ended near 700 ps with 304 buffers, so it
was stopped. In c
the SRAM feed hung below the ungated head's delay chain and every SRAM
clock trailed its input registers at FF. In c and d a chain sized for the
whole gap overshot on the band heads by 60 to 165 ps.

End of the stage, version d (``reports/cts.txt``)::

  after setup repair, functional mode
    slow setup worst slack -87.5 ps, tns -413.2 ps
  div_sync register: clock at 659.7 ps slow, 412.2 ps fast, setup slack into the divider 6.9 ps slow
  placed cells 38273
  before hold repair, fast corner alone
    hold  worst slack -70.1 ps, tns -115350.5 ps
  after hold repair, fast corner alone
    setup worst slack 53.1 ps, tns 0.0 ps
    hold  worst slack -26.8 ps, tns -13669.9 ps
  placed cells 48516

top-cts-9 ended at -144.9 ps of setup with 42,488 cells, and repaired hold
to +4.7 ps with 52,986. The hold repair of d stopped at its cap of a fifth
of the cells (10,243 buffers) with -26.8 ps left.

End of the stage, version e::

  after setup repair
    ck_mem  slow registers  insertion  592.8 ps, earliest  561.3, latest  663.5, skew 102.2 ps
    ck_mem  slow partition flops from  609.5 to  620.8 ps
    ck_half slow registers  insertion  618.2 ps, earliest  580.0, latest  670.6, skew  90.6 ps
    ck_half slow partition flops from  617.4 to  640.1 ps
    ck_qtr  slow registers  insertion  604.8 ps, skew  23.1 ps
    ck_mem minus ck_half slow, pins 0.5 to 34.4 ps, flops -30.6 to 3.3 ps
  after setup repair, functional mode
    slow setup worst slack -68.6 ps, tns -252.6 ps
  div_sync register: clock at 634.5 ps slow, 397.6 ps fast, setup slack into the divider 10.3 ps slow
  placed cells 38255
  before hold repair, fast corner alone
    hold  worst slack -68.2 ps, tns -76540.1 ps
  after hold repair, fast corner alone
    setup worst slack 31.0 ps, tns 0.0 ps
    hold  worst slack -19.7 ps, tns -50.3 ps
  placed cells 48495

Before setup repair the ``div_sync`` path missed by 334.5 ps in e (361.3
ps in d), and after it passed by 10.3 ps (6.9 ps in d).

Figures at global route
-----------------------

Version d, each corner alone, in ps:

====================================== ================ ================
Figure                                 SS               FF
====================================== ================ ================
ck_mem registers, mean                 636.0            395.9
ck_mem registers, range                593 to 703       361 to 493
ck_mem pins                            371 to 389       236 to 272
ck_mem partition flops                 621 to 640       409 to 446
ck_mem skew across the hierarchy       109.9            131.2
ck_half registers, mean                669.3            411.3
ck_half registers, range               633 to 781       381 to 526
ck_half pins                           340 to 360       224 to 233
ck_half partition flops                622 to 642       406 to 416
ck_half skew across the hierarchy      158.7            145.4
ck_qtr registers, mean                 650.8            389.9
ck_mem minus ck_half at the pins       23.7 to 43.9     4.6 to 39.8
ck_mem minus ck_half at the flops      -7.4 to 12.9     -3.6 to 31.5
setup WNS / hold WNS                   -58.7 / -32.6    6.7 / -21.5
div_sync into the divider, setup       -15.5            299.2
====================================== ================ ================

The late end at global route is the band registers in both corners
(ck_half bands 766 ps at SS and 512 ps at FF, against 669 and 411 for the
slot), which e moves.

Version e, each corner alone, in ps:

==================================== ================ ================ ================
Figure                               SS               FF               TT
==================================== ================ ================ ================
ck_mem registers, mean               612.9            383.1            466.2
ck_mem registers, range              568 to 684       350 to 435       429 to 525
ck_mem pins                          343 to 367       215 to 286       258 to 317
ck_mem partition flops               593 to 617       389 to 460       458 to 517
ck_mem skew across the hierarchy     116.5            110.0            96.6
ck_half registers, mean              664.9            404.8            498.9
ck_half registers, range             608 to 711       373 to 461       463 to 543
ck_half pins                         352 to 393       226 to 256       270 to 302
ck_half partition flops              634 to 675       408 to 438       487 to 519
ck_half skew across the hierarchy    103.3            87.8             80.1
ck_qtr registers, mean               651.8            390.7            485.1
ck_mem minus ck_half at the pins     -50.9 to 10.6    -41.3 to 43.4    -44.2 to 34.1
ck_mem minus ck_half at the flops    -82.0 to -20.5   -49.5 to 35.2    -61.4 to 16.8
setup WNS / hold WNS                 -45.8 / -43.9    -59.7 / -25.5    -52.4 / -7.3
div_sync into the divider, setup     -14.1            303.0            188.4
worst clock pin slew                 198.9            208.1            201.1
==================================== ================ ================ ================

At TT, 89 clock pins are over the 60 ps limit. The worst are the outer
partitions' ck_mem pins (201 ps at ``u_channel0``, 200 ps at
``u_channel3``) and the lockup latches clocked from the same nets (192 to
197 ps): each lockup latch hangs on the net into its partition's ck_mem
pin, so that the last station drives the pin and 16 latches. The worst
crossing is ``u_channel2``, whose ck_half pin came 41 to 51 ps after its
ck_mem pin at global route, and 82 ps after it at the flops at SS.

Conclusion
----------

The spread of the top's registers came from the skipped root nets, not
from distance or the clock gates. With a tree under every head, the
gated and ungated branches of the slot arrive within about 40 to 60 ps of
each other after the tree builder, and balancing by branch takes 176
buffers instead of 4,571 trim and 98 balance buffers. At the placement
estimate e ends with ck_mem at 593 ps at the top's registers and 610 to
621 ps at the partitions' flops, against the specification's 590 ps, and
the divided clocks at 605 to 640 ps, within their 710 ps. Setup after
repair improved from -144.9 to -68.6 ps, and the stage ends with 38,255
cells after setup repair against 42,488. At global route the top's
ck_half registers move about 45 ps later than at the estimate, and ck_mem
about 20 ps.

What is left:

- The insertion is set by the outer partitions' feed, and ck_mem misses
  590 ps by about 25 ps at the partition flops at SS.
- The ungated tree of the slot spreads over about 100 ps by itself (its
  late leaves up to 50 ps past the target), so the skew across the
  hierarchy is 97 to 117 ps at global route against 100 ps.
- The outer partitions' ck_mem pins and the lockup latches on their nets
  have about 200 ps of slew at every corner. The latches need a driver of
  their own, apart from the pin.
- ``u_channel2``'s ck_half pin comes 41 to 51 ps after its ck_mem pin at
  global route, which the crossing budget of 80 ps does not absorb at the
  flops at SS.
- The hold repair of the stage stops at its cap of a fifth of the cells
  with -19.7 ps left, and global route shows -25.5 ps at FF.
- The ``div_sync`` path into the divider passes after repair at the
  placement estimate (+10.3 ps) and misses by 14.1 ps at global route at
  SS.

Version e is the committed ``flow/lamprey_ecc/cts.tcl``, less its two steps
that dropped the scan inputs' false path while arrivals were measured. That
false path started at each clock then and rode on every clock path; the
functional constraints now name only its endpoints (``free_scan_links``),
which keeps timing updates fast without the workaround.
