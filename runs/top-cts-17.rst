top-cts-17: the top's clock stage on the current RTL, and its clock nets routed alone
====================================================================================

A trial in a separate work tree: ``make top-cts`` with the partition's
views written from channel-route-10's routed database (the same LEF as
channel-eco-13's, and timing views without the ECO's 395 cells), the
top's RTL of top-place-9 and the clock stage of commit 7a74d79, 8 threads.
The top placed at 37,657 cells and 52.9% of the slot.

Clock stage, from ``reports/cts.txt`` (functional mode, placement
estimate with every clock net at M5's resistance)::

  partition view latency: SS ck_mem 245.8, ck_half 239.0 ps;
                          FF ck_mem 168.9, ck_half 162.0 ps
  leaf buffers among far sinks: 32; balance buffers 117
  after balancing, SS: ck_mem registers 613.0 ps (592.5 to 678.2),
                       partition flops 608.8 to 624.5 ps
                   FF: ck_mem registers 380.8 ps, partition flops
                       401.6 to 410.5 ps
  hold at FF before repair: -53.2 ps, tns -15.9 ns; 5,060 hold buffers;
  44,253 placed cells

Clock probe (``flow/lamprey_ecc/clock_probe.tcl``, new): the stage's
1,169 clock nets routed alone, globally and in detail (0 markers), with
every other net held, extracted, and each register's clock arrival
compared with the stage's estimate, one corner a session. Routed minus
estimated, in ps (mean, range)::

                          SS                      FF
  ck_mem  tree      -46.4 (-73.4 to -1.5)   -34.2 (-60.0 to -0.7)
  ck_half tree      -27.5 (-47.7 to -20.4)  -17.6 (-36.1 to -11.7)
  ck_half far-sink leaf buffers
                    -43.6 (-54.8 to -31.5)  -34.6 (-44.3 to -21.5)
  ck_qtr  tree      -20.4 (-26.4 to -15.2)  -13.1 (-18.4 to  -9.1)
  partition clock pins                      -14 to -37 (SS), -14 to -32 (FF)

The clock nets routed alone come early against the estimate everywhere,
by amounts that differ by branch (the gated request branch of
u_pw_store0 by 60 ps at FF, the ck_qtr tree by 13). The probe has no
neighbouring wires and no detours, so it bounds the routed clock from
below; the full route of top-route-12 made the registers on far-sink
leaf buffers 80 to 100 ps late instead (top-eco-3). Those buffers hung on
the leaf net that they relieved, so the wire out to them drove clock
sinks and the global router kept it on M2 and M3, where congestion and
coupling fall on it.

Change (cts.tcl): each far-sink leaf buffer is fed from its driver's
input net, beside the driver, where that net carries buffers alone, so
that its wire is a clock-layer trunk (M4 to M7, with the non-default
rule). On the same placement::

  leaf buffers among far sinks: 32 (31 fed beside their driver)
  after balancing, FF: ck_mem registers 394.9 ps (380.8 before), so the
                       partitions' flops come 7 to 16 ps after them
                       (21 to 30 before)
  hold at FF before repair: -38.3 ps, tns -11.2 ns; 3,713 hold buffers
  (5,060 before); 42,906 placed cells

The route of that stage is top-route-13.
