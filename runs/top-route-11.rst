top-route-11: the top with this round's fixes, to global route on the earlier partition views
==============================================================================================

``make top-cts`` at commit 8616b5b in the main build (4 threads to
placement, 8 for the back end), then the global-route session of
``flow/lamprey_ecc/route.tcl`` by hand, without the detailed route. The
partition's views were copies of channel-signoff-10's (its final
database, LEF, GDS, chains and timing views), taken while the partition
was being rebuilt with new minimum input delays (channel-eco-11); they are
byte for byte the ones in the partition's build folder, and the chain's
files were then dated by ``make -t``. The run
is the first top with the lockup latches from the RTL, the divided
clocks' shift legs at the matched buffer (top-stitch-2), the grid's
shallower partition halo (top-grid-2) and the clock stage's stations and
leaf buffers (top-cts-16). These are the partition views that the top is
built on, since the new minimums were withdrawn (channel-route-8).

From the logs and ``reports/cts.txt``::

  scan stitch: 16 chains, 328 or 763 to 764 top flops each, 64 latches
  placed cells: 37,744 before the clock stage's hold repair, 43,138 after
                (5,394 buffers; 6,101 on top-route-10); hold at FF +4.9 ps
  leaf buffers among far sinks: 39, worst clock sink slew 191.7 ps before,
                50.3 ps after (stage estimate)
  global route: overflow 407 (M2 43, M4 53, M6 311); GRT-0273 took the
                non-default rule off u_cfg_regs' packet-gate clocks of
                channels 0 and 3

Global-route parasitics, each corner in a session of its own (scratch
script on ``grouted.odb``, the functional constraints)::

  SS: hold met, worst +17.8 ps (u_park_store3.u_check SRAM wd_in[21]);
      setup met
  FF: hold -22.8 ps (u_cfg_regs.cfg_lane_map[14]), 1,625 endpoints,
      tns -6.8 ns; 1,489 of the endpoints are partition inputs (u_channel0
      422, u_channel1 332, u_channel2 342, u_channel3 393), 136 are the
      top's own
  partition clock pins, ps     u_channel0  u_channel1  u_channel2  u_channel3
    ck_mem  SS                      343.2       350.5       343.2       335.5
    ck_half SS                      387.1       394.6       394.3       386.3
    ck_mem  FF                      235.0       223.4       216.1       227.9
    ck_half FF                      264.5       262.4       262.8       264.4
  register means: SS ck_mem 595.8, ck_half 635.0; FF ck_mem 376.0, ck_half 388.4

On top-route-10 the same measure read FF hold -31.1 ps with tns -59.8 ns.
A session that loads both corners reads hold -113.1 ps at SS and
-118.8 ps at FF (``reports/route.txt``). With both corners loaded the
timer gives the divided clocks a latency between the corners' (top-cts-16),
so those figures are not the layout's.

Findings:

- FF hold at global route is -22.8 ps with a ninth of top-route-10's
  total, left to the ECO; SS hold is met.
- The overflow is almost all horizontal, 1 to 2 tracks a cell, over the
  inner partitions (x 100 to 250 and 500 to 650 um), where the outer
  partitions' center-side buses cross on M6. The global router counts
  only half of M6's tracks over a partition (``flow/lamprey_ecc/route.tcl``),
  and on top-route-10 the detailed router cleared 146 such overflows. Here
  there are nearly three times as many.
- ck_half reaches every partition 29 to 47 ps after ck_mem at FF and 44 to
  51 ps at SS. Inside a partition this is the skew that failed flat setup
  by 70 ps (top-signoff-3). The partition closes its crossings with both
  pins together.

Its detailed route was started and stopped again within its global-route
pass, in favor of a clock stage that aims each partition's two clock pins
at one time (top-route-12), because the skew between them fails flat
timing by design.

Not run at this record: the ECO and sign-off.
