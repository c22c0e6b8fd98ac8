top-route-12: the top with the partitions' two clock pins aimed at one time
============================================================================

``make top-route TOP_PARTITION_DB=build/lamprey_channel/final.odb`` with
the clock stage of commit 353d591 (8 threads for the back end), on top-route-11's stitched top and channel-signoff-10's
partition views. Only the clock stage changed: the matched delay of the
ck_mem branch is chosen on both corners' true divided-clock latencies,
and each partition's ck_mem and ck_half pins are aimed at one time
(top-cts-16's trial 3a).

From ``reports/cts.txt`` and the logs::

  matched delay: HB2xp67_ASAP7_75t_SL, ck_mem minus divided -1.0 ps SS,
                 -2.0 ps FF (BUFx2_ASAP7_75t_SL on top-route-11: -33.5 and
                 -18.3 ps, timed a corner at a time)
  partition pin target at SS: 362.0 ps
  ck_mem minus ck_half at the partition pins, stage estimate:
                 SS +0.6 to +6.5 ps, FF -8.9 to +0.3 ps
  top registers, SS: ck_mem 608.0 ps mean (586.2 to 675.1),
                 ck_half 617.1 ps (586.1 to 672.0)
  hold repair: 5,316 buffers, 43,062 placed cells
  global route: overflow 162 (M2 27, M4 50, M6 85), no rule given up
                (top-route-11: 407, M6 311, two rules given up)

Global-route parasitics, each corner in a session of its own (scratch
script on ``grouted.odb``, the functional constraints)::

  SS: hold met, worst +8.1 ps (u_park_store3.u_check SRAM wd_in[21])
  FF: hold -22.8 ps (u_cfg_regs.cfg_lane_map[61]), 1,157 endpoints,
      tns -9.9 ns: u_channel0 519, u_channel1 547, the top 91;
      u_channel2 and u_channel3 hold
  partition clock pins, ps     u_channel0  u_channel1  u_channel2  u_channel3
    ck_mem  SS                      381.3       388.5       389.0       381.6
    ck_half SS                      389.5       405.0       385.0       376.9
    ck_mem  FF                      253.9       242.2       242.5       254.5
    ck_half FF                      267.1       272.4       253.6       255.2
  register means: SS ck_mem 631.4, ck_half 635.4; FF ck_mem 392.6, ck_half 388.7

Findings:

- The partitions' two clock pins come within 17 ps of each other at SS
  and 30 ps at FF (u_channel1), against 44 to 51 ps and 29 to 47 ps on
  top-route-11. Global routing moved them apart again from the stage's
  estimate (within 9 ps).
- The overflow fell to 162, close to top-route-10's 146 (which the
  detailed router cleared), since the clock nets kept their rules.
- ck_mem's insertion rose: the top's registers' mean at SS is 631.4 ps at
  global route (595.8 ps on top-route-11), against 590 ps.
- FF hold at global route is -22.8 ps over 1,157 endpoints, for the ECO.

The detailed route (the second session of ``make top-route``, fast corner
alone, 8 threads, 18:16 to 20:19 with its own global route) ended with
one marker, after 54 passes::

  14,383  2,781  2,328  370  296  190  151  95  56  7  7  2  2  1 ... 1

  violation type: Metal Spacing, u_channel2 and net16185 on M3 at
  (580.21, 4.06 to 4.08) um, on the partition's south edge

That session's own reading at global route, fast corner alone: setup
+65.3 ps, hold -50.9 ps, tns -16.3 ns. Placed cells after the route:
43,461. The marker and the hold are left to the ECO (``make top-finish``),
which was started at 20:29 and was running at the end of the session.

.. image:: top-route-12.png
