top-cts-13: the top's clock stage with its clock network typed CLOCK (trial)
===========================================================================

Why the fast-corner hold repair of top-route-9 took 10,095 buffers and
stopped at -43.4 ps was traced on its ``cts_setup.odb`` in sessions with one
corner loaded each, then the clock stage was run again with the fix
(commit ad8f0df) on the same stitched top and the same partition views
(channel-route-7's routed database, one corner a session), 8 threads, in a
build folder of its own.

Cause
-----

At FF alone, 4,272 endpoints missed hold (tns -124.6 ns). 3,356 of them,
113.9 ns of the tns, were input ports into the partitions' pin registers:
PHY read data on ck_mem (1,156) and memory-controller write data and
commands on ck_half (2,200). Their data path is about 16 ps, and they miss
because the partitions' flops arrived 46 to 82 ps after the ports'
reference (the mean of the top's registers) at FF, against 10 to 52 ps at
SS. Clock arrival differences account for 97% of the tns.

The 164 nets that the clock stage makes with ``insert_buffer`` (roots,
feeds, stations, balance delays, SRAM feeds) were typed SIGNAL, so the
placement estimate gave them the signal wire model, 32.3 ohm/um against
the M5 clock model's 19.3 that the stage sets. A 130 um feed read 48 ps
instead of 30 ps, and the slow-corner balance padded the top's trees with
6 to 14 BUFx4 cells a branch to match. Those cells shrink by about 42% at
FF and the wire does not. Global routing types the nets CLOCK later, and
its parasitics agree with the clock model.

Two further findings were measured and not yet acted on:

- In the two-corner session the divided clocks get one source latency at
  both corners (114.3 ps at the ck_half mux; alone it is 145.8 ps at SS and
  77.7 ps at FF), so every ck_half and ck_qtr figure of that session is
  31.5 ps early at SS and 36.6 ps late at FF. The matched delay chosen
  there (BUFx4_ASAP7_75t_SL) leaves ck_mem 36.4 ps (SS) and 19.5 ps (FF)
  ahead of ck_half at the root drivers; HB4xp67_ASAP7_75t_SL matches all
  three roots within 3.3 ps at both corners, at 34 ps more ck_mem insertion.
- The outer partitions' feeds are about one third wire, so even at equal
  SS latency those partitions fall about 45 ps further behind the top's
  registers at FF. A feed on the M7 wire model (a model change, not a
  layout) put every partition within -13 to +9 ps of the top's mean at FF.

Result
------

From ``reports/cts.txt`` (ck_mem figures; the two-corner session's
divided-clock figures carry the error above)::

                                        top-route-9   top-cts-13
  ck_mem partition pins, SS             286 to 362    266 to 324 ps (before balancing)
  balance targets, SS                   about 607     569.8 ps
  balance buffers                       not kept      201
  ck_mem top registers, SS              581.8         563.9 ps
  ck_mem partition flops, SS            615 to 631    572.6 to 578.6 ps
  ck_mem partition flops, FF            (mixed)       373.5 to 407.2 ps, top registers 351.3 ps
  div_sync setup into the divider, SS   67.2          67.0 ps
  FF alone, hold before repair          -77.2 ps, tns -124.6 ns   -50.7 ps, tns -31.3 ns
  hold repair                           10,095 buffers to -43.4 ps   5,841 buffers to +4.6 ps
  placed cells                          47,617        43,363

Global routing of this clock stage's database (``flow/lamprey_ecc/route.tcl``'s
first session, 8 threads, same layers and capacities) overflows 193 times
(M2 27, M4 27, M6 139), against top-route-9's 1,121 (M6 590) on 4,254 more
hold buffers; slow setup after its repair 0.0 ps. The two-corner session's
hold figures there mix the corners and are not quoted; the detailed-route
session, which reads hold at FF alone, was not run on this database.

The FF hold session now also reads its SDC a second time on the estimate,
so that the port delays count from estimated arrivals; read once before
the estimate, the ck_mem reference stood 6.3 ps early at FF.

Left open: the inner partitions still get delays at their pins to reach
the outer ones (the balance targets the latest branch), the outer
partitions still arrive 22 to 56 ps after the top's registers at FF, and
the divided clocks are balanced on the two-corner session's figures. Hold
at SS alone after the repair was not measured in this run.
