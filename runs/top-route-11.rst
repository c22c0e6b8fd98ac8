top-route-11: the top with this round's fixes, to global route on the earlier partition views
==============================================================================================

``make top-cts`` at commit 8616b5b in the main build (4 threads to
placement, 8 for the back end), then the global-route session of
``flow/lamprey_ecc/route.tcl`` by hand, without the detailed route. The
partition's views were copies of channel-signoff-10's (its final
database, LEF, GDS, chains and timing views), because the partition was
being rebuilt with its new minimum input delays (channel-eco-11). The run
is the first top with the lockup latches from the RTL, the divided
clocks' shift legs at the matched buffer (top-stitch-2), the grid's
shallower partition halo (top-grid-2) and the clock stage's stations and
leaf buffers (top-cts-16). Its hold figures at the partition pins are
those of the earlier partition views and will change with the new ones.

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
script, the functional constraints)::

  SS hold: -16.6 ps, u_park_store1.u_data_low (SRAM) to row_data[29]
  FF hold: -33.2 ps, u_pw_store3.rd_data[138] to u_channel3 (pw_rd_data,
           against the earlier minimum of 100 ps); -22.0 ps, mc2_wr_data
           into u_channel2 (earlier minimum 0 ps); -4.3 ps inside the top
           (u_park_store3.row_data[63] to u_ras_out.u_framer.row_bits[63])
  partition clock pins, ps     u_channel0  u_channel1  u_channel2  u_channel3
    ck_mem  SS                      327.4       333.2       345.3       367.9
    ck_half SS                      372.6       365.4       394.1       380.6
    ck_mem  FF                      231.8       209.2       221.2       274.2
    ck_half FF                      262.1       238.3       263.5       269.6
  register means: SS ck_mem 575.8, ck_half 621.2; FF ck_mem 359.3, ck_half 380.7

The session that loads both corners reads hold -113.1 ps at SS and
-118.8 ps at FF (``reports/route.txt``). With both corners loaded the
timer gives the divided clocks a latency between the corners' (top-cts-16),
so those figures are not the layout's.

Findings:

- With the new partition minimums (-60 and 40 ps on these inputs) the two
  worst FF paths would hold by about 25 ps, and the top's own worst hold
  is -16.6 ps at SS and -4.3 ps at FF, for the ECO.
- The overflow is almost all horizontal, 1 to 2 tracks a cell, over the
  inner partitions (x 100 to 250 and 500 to 650 um), where the outer
  partitions' center-side buses cross on M6. It is nearly three times
  top-route-10's 146. top-cts-16 found that its leaf buffers made the
  global router detour the ck_mem hop to the east slot corner, and here
  u_channel3's ck_mem pin is 43 to 53 ps later than the inner ones at FF.
- ck_half reaches every partition 13 to 49 ps after ck_mem at SS. Inside
  a partition this is the skew that failed flat setup by 70 ps
  (top-signoff-3). The partition closes its crossings with both pins
  together.

Not run: the repair at global route with the new views, the detailed
route, the ECO and sign-off. The top is to be built again on the rebuilt
partition's views.
