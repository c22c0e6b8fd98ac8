top-cts-9: the clock stage on the rebuilt partition's tree
==========================================================

``cts.tcl`` as committed at 16f9a5b (sized root, lockup latches,
``div_sync`` on the ordinary tree), on top-place-5 (4.5:1 outline), with
timing views written from the rebuilt partition's clock-tree database
(SLVT trees; view latency 231 to 273 ps at SS, placement parasitics), 4
threads. Not routed.

Final figures of the stage (``reports/cts.txt``)::

  ck_mem  slow registers  insertion  826.3 ps, skew 311.8 ps; partition flops 827.8 to 852.7 ps
  ck_half slow registers  insertion  829.7 ps; partition flops 836.8 to 842.3 ps
  ck_qtr  slow registers  insertion  847.9 ps
  div_sync register: clock at 746.0 ps slow
  trim buffers 4,571, balance buffers 98, SRAM feed and delay buffers 50 and 102
  after setup repair: slow setup -202.7 ps; placed cells 52,986

Where ck_mem goes on the way to ``u_channel1``'s pin, at SS (placement
parasitics, walked driver by driver)::

  u_mem_mux AO22x2          47.7
  matched BUFx4 (SLVT)      77.2
  u_mem_match AO22x2       120.5
  root driver BUFx24       149.2
  repair wire buffer       191.1   (inserted on the root net by repair_design)
  feed root BUFx24         271.1   (drives both slot-corner stations, 136 um each way)
  slot-corner station      368.1
  8 balance BUFx4          637.9   (waiting for the top's registers)

The root now meets its budget row (120 ps against 100 ps to the ck_mem
mux output plus driver), and the feed to an inner partition pin is about
220 ps against 90 ps. The largest term is the balance chain: 270 ps at the
pin, because the top's register tree, from 295 to 803 ps before trimming,
is brought to its 90th percentile by 4,571 trim buffers and everything is
then balanced to it. The insertion therefore stays at about 830 ps, the
``div_sync`` path into the counter misses by about 200 ps as CR-6 of the
clock review expects at this insertion, and the top's tree, not the root
or the partition, is the stage to redesign next.
