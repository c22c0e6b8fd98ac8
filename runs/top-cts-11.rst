top-cts-11: the top's clock stage on the new netlist and constraints
====================================================================

``cts.tcl`` of commit 59be7a6 (top-cts-10's version e) on the top
synthesized from the RTL of commit 1d5ff52, placed on the 4.5:1 outline
(sizes from the fixed outline figures) and stitched with the lockup
latches, with the functional constraints of commit 5430d32. The partition's
timing views are channel-signoff-3's (routed without ECO). 8 threads; the
stage took 11 minutes for both sessions.

From ``reports/cts.txt``, placement estimate, after setup repair::

  ck_mem  slow registers  insertion  584.8 ps, earliest  541.2, latest  680.5, skew 139.3 ps
  ck_mem  slow partition flops from  618.3 to  634.7 ps
  ck_half slow registers  insertion  613.2 ps, skew 106.4 ps
  ck_half slow partition flops from  611.7 to  619.1 ps
  ck_qtr  slow registers  insertion  613.8 ps, skew  21.5 ps
  ck_mem minus ck_half at the partition flops: 0.6 to 18.3 ps slow, -38.5 to -26.2 ps fast
  div_sync register: setup slack into the divider 68.1 ps slow
  after setup repair, functional mode
    slow setup worst slack -3.9 ps, tns -3.9 ps
  placed cells 38412
  before hold repair, fast corner alone
    hold  worst slack -77.8 ps, tns -135499.3 ps
  after hold repair, fast corner alone
    setup worst slack 51.8 ps, tns 0.0 ps
    hold  worst slack -32.8 ps, tns -22373.1 ps
  placed cells 48684

Against top-cts-9 (the same outline, the old tree): ck_mem insertion at the
partition flops 618 to 635 ps against 828 to 853 ps, setup after repair
-3.9 ps against -202.7 ps, and 48,684 cells after hold repair against
52,986. ck_mem still misses 590 ps at the partition flops by up to 45 ps,
and the top's ungated registers spread over 139 ps.
