top-route-13: the top's route on the current RTL, a trial on the partition's routed views
=========================================================================================

``make top-route`` in a separate work tree on top-cts-17's clock stage
with the far-sink leaf buffers fed beside their drivers (commit 6eb1089's
``cts.tcl``), on the partition's views written from channel-route-10's
routed database, 8 threads, from 01:05 UTC. The stage gave 42,906 placed
cells with 3,713 hold buffers.

Global route, from ``reports/route.txt`` and the logs::

  overflow 217 (M2 53, M4 56, M6 108); one clock net gave up its
  non-default rule (clknet_0_ck_half_west); 7 min 36 s
  (top-route-12: 162, no rule given up)
  repair at global route: 412 buffers for the design rules

Global-route parasitics, each corner in a session of its own (scratch
scripts on ``grouted.odb`` with the functional constraints read again
after the parasitics)::

  FF: hold -19.3 ps, tns -11.2 ns, 1,523 endpoints, every one an input of
      a partition: u_channel0 546 (worst -19.3), u_channel1 281 (-5.8),
      u_channel2 301 (-9.9), u_channel3 395 (-15.2); none inside the top
      (top-route-12: -22.8 ps over 1,157 endpoints, 91 inside the top)
  SS: setup -21.2 ps, tns -22.1 ps, 42 endpoints, all in the top:
      u_scrub_sched.ack_seen[3] to scrub_addr[119] and its neighbours
  partition clock pins, ps     u_channel0  u_channel1  u_channel2  u_channel3
    ck_mem  SS                      386.8       386.6       407.0       401.6
    ck_half SS                      381.5       388.0       379.7       378.2
    ck_mem  FF                      256.6       244.8       264.5       275.6
    ck_half FF                      272.8       258.1       256.4       257.7
  register means: SS ck_mem 636.2, ck_half 617.3, ck_qtr 610.9;
                  FF ck_mem 409.7, ck_half 378.4, ck_qtr 369.1

Seen through the views' latency (FF: ck_mem 168.9 ps, ck_half 162.0 ps),
the partitions' ck_half flops clock 40 to 56 ps after the top's ck_half
registers at FF, while at SS they stand within 10 ps of them. The stage
balances at SS by padding the top's branches with delay buffers (121
here), whose delay shrinks at FF by more than the partitions' wire-heavy
trees do (the top's ck_half registers keep 0.61 of their SS latency at
FF, the partitions' trees 0.68), so every remaining hold miss is the top
launching into a partition early at FF. Bringing the partitions' pins
earlier, so that the top's branches need less padding, or splitting the
pin target between the corners, is the next change to judge at this
stage.

The detailed route (the second session, fast corner alone) did not
converge in the session and was stopped at 04:50 UTC, after 19 passes.
Markers at the end of each pass::

  16330 3497 2866 635 546 458 409 379 342 284 250 237 205 163 151 132
  131 1010 263

Its markers stood at two spots: at the die's north edge beside
u_channel2 (x 560 to 600 um, y 160 um: the PHY write data of channel 2
against u_pw_store3's request data on M2) and at the south edge near
x 160 um, mostly shorts and end-of-line rules on M2 and M4. The passes
took up to 10 minutes each beside the partition's sign-off and CI, so no
routed database or extracted timing came from this run.
