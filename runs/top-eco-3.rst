top-eco-3: the top's ECO on top-route-12, stopped at its hold step's legalization
==================================================================================

``make top-finish TOP_PARTITION_DB=build/lamprey_channel/final.odb`` on
top-route-12's routed top (8 threads), from 20:29. The hold repair uses
buffers alone, each with a clear site (``mk/top.mk``).

From ``reports/eco_setup.txt``, ``reports/eco_hold.txt`` and the logs::

  setup step (SS): 742 cells added or changed; setup 0.0 ps
  hold step (FF), extracted, before repair: hold -72.9 ps, tns -81.5 ns,
                 5,680 endpoints
  hold repair: 15,006 buffers, then 179 with the scan controls free
  legalization: failed among the locked cells (DPL-0036), and again with
                all 56,106 cells free (175 instances without a site);
                the step stopped, and no eco_hold.odb was written

A scratch session on ``routed.odb`` and ``routed.spef`` at FF alone, with
the functional constraints, reads 4,817 hold endpoints and tns -79.0 ns:
1,506 inside the top and 3,311 at the partitions' inputs (u_channel0 845,
u_channel1 744, u_channel2 855, u_channel3 867). The worst::

  u_cfg_regs.packet[231] (clock at 313.8 ps) to cfg_lane_map[61]
  (clock at 459.9 ps), both ck_half: -72.9 ps

  partition clock pins at FF, ps   ck_mem 254.8 235.7 252.1 259.4
                                   ck_half 270.1 253.9 277.1 269.3
  top register means at FF: ck_mem 367.1 ps, ck_half 371.9 ps

So the routed clock tree departs from the clock stage's estimate, which
put the top's ck_half registers within 66.8 ps of each other at FF and
the partitions' flops 21 to 31 ps after the top's registers. Routed, a
ck_half register of u_cfg_regs clocks 146 ps after another, and the
partitions' flops (their pins plus about 166 ps of their own tree) come
35 to 58 ps after the top's mean. At global route the same top read
-22.8 ps over 1,157 endpoints in a scratch session, or -50.9 ps and
tns -16.3 ns in the route session. Neither estimate predicted the routed
skew, and the ECO cannot place the fifteen thousand buffers that it
takes. The clock stage must be judged on routed clock nets, or on
estimates calibrated against them, before the next route.

Where the routed ck_half tree departs, from a scratch session on the same
files at FF (register clock arrivals midway between early and late)::

  latest  u_scrub_sched.scrub_addr[99..106]  on leaf_buffered_5 to _7
          449.5 to 472.1 ps (the top's ck_half mean is 371.9 ps)
          also leaf_buffered_2 and _3 (418.2 to 432.8 ps) and ck_half_east
  earliest top register: u_cfg_regs.packet[234] on off_slot_1, 335.3 ps

The late registers all hang on the leaf buffers that the clock stage puts
among far groups of a leaf net's sinks (top-cts-16), which it does not
balance with the rest. ck_mem's latest are on ordinary leaves (410 to
421 ps), so its spread is the partitions' and not the leaf buffers'.
