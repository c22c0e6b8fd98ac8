top-cts-6: sized clock root and lockup latches on the 4.5:1 outline
====================================================================

The top placed on the 4.5:1 outline (743.4 x 164.2 um die, 107.6 x 154.4 um
partition abstract from the partition's placement), then stitched and run
through ``cts.tcl`` with three changes: a BUFx24 (SLVT) drives each tree
beside its root mux, the divider's flops and inverters are SDFHx4 and INVx4
(SLVT) in the clock root's fence, and the matched delay's buffer is chosen
by measurement. The ``div_sync`` register hangs on the ordinary ck_mem
tree, and each partition's ``scan_out`` is followed by a lockup latch. The
partition timing views were the routed partition's of channel-route-3
(LVT tree, 296 and 320 ps), so the figures at the partition flops are
estimates. Placement and stitching on 4 and 8 threads; the clock stage on
8.

Placement (``place.rpt``)::

  placed cells 36557, slot utilization 52.7 %
  setup WNS ck_mem +0.1 ps, ck_half +304.1 ps, ck_qtr +249.7 ps

Root path
---------

The matched delay's choice, arrival at each root driver's input at SS::

  matched delay BUFx2_ASAP7_75t_R      ck_mem minus divided    6.1 ps slow, ck_half root at 111.8 ps slow
  matched delay BUFx4_ASAP7_75t_SL     ck_mem minus divided   -1.5 ps slow, ck_half root at 112.0 ps slow
  matched delay HB4xp67_ASAP7_75t_SL   ck_mem minus divided   32.0 ps slow

=============================== ================== ==================
Stage, SS                       top-route-3        top-cts-6
=============================== ================== ==================
ck_mem pin to divided root      239 ps (routed)    112 ps (estimate)
ck_mem pin to ck_mem root       220 ps (routed)    110 ps (estimate)
=============================== ================== ==================

The session's fast-corner figures for this choice (-53 ps) are not used:
with both corners loaded, a divided clock takes the slow latency up to its
divider at the fast corner too.

Trees
-----

After the tree builder, at SS (``reports/cts.txt``)::

  ck_mem  slow registers  insertion  469.6 ps, earliest  195.8, latest  724.9, 5343 registers
  ck_mem  slow u_channel1 pin  319.9 ps ... u_channel0 pin 401.5 ps
  ck_half slow registers  insertion  477.2 ps, earliest  264.0, latest  706.7, 2517 registers

The register tree spreads over 530 ps. Bringing every register to its
clock's 90th percentile took 4,205 trim buffers, and balancing to the
latest branch then put everything near 780 ps::

  ck_mem  slow registers  insertion  773.1 ps, skew 147.5 ps; partition flops 780.8 to 798.3 ps
  ck_half slow registers  insertion  792.5 ps; partition flops 771.3 to 792.6 ps
  ck_qtr  slow registers  insertion  777.8 ps, skew 19.8 ps
  div_sync register: clock at 821.0 ps slow, 488.7 ps fast
  after setup repair: slow setup -187.5 ps; hold repair at FF alone: +4.8 ps, 6,882 buffers
  placed cells 48,942

The root path now meets its row in the plan's budget (100 ps), but the
insertion is no better than top-cts-5's 825 ps, because the register
tree's late tail sets the target that everything is balanced to. The
setup miss is the ``div_sync`` path into the counter, as the clock review
(CR-6) predicted at this insertion. Not routed.
