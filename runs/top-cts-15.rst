top-cts-15: clock-stage trials on top-route-10's stitched top, judged at global route
=====================================================================================

Trials of ``flow/lamprey_ecc/cts.tcl`` on a copy of top-route-10's
``stitched.odb`` and partition views, at commit 913c396, 6 threads, both
sessions of the stage as ``mk/top.mk`` runs them. Each result was judged
by a global route with the detailed-route session's settings in a session
with the fast corner alone (constraints read again after the estimate),
then shift hold at FF and setup at SS on the same parasitics. No detailed
route was run, and none of the changes is in the flow.

=====================================================  ======================  ======================  ==========================
figure                                                 current flow            trial 2                 trials 3 and 4 on trial 2
=====================================================  ======================  ======================  ==========================
ck_mem top registers at SS, insertion / skew           560.6 / 127.8 ps        568.1 / 103.7 ps        worse (137 ps skew)
ck_half top registers at SS, insertion / skew          571.0 / 78.3 ps         583.7 / 71.6 ps
routed ck_mem partition pins, spread                   40 ps                   6.5 ps
func hold at FF, worst / tns / endpoints               -33.0 ps / -19.0 ns /   -50.0 ps / -15.5 ns /   -82.7 ps / -13.7 ns /
                                                       2,269                   1,827                   2,440
shift hold at FF, worst / tns / endpoints              -86.0 ps / -28.5 ns /   -96.1 ps / -20.0 ns /   -108.0 ps / -38.1 ns /
                                                       2,142                   2,442                   4,279
shift at FF, ck_mem tree minus ck_half tree            39.1 ps                 34.7 ps                 11.9 ps
setup at SS                                            0.0 ps (lockup latch)   0.0 ps (lockup latch)   -8.6 ps (div_sync)
hold buffers in the hold session                       6,101                   5,253                   5,909
global-route overflow                                  237                     101                     398
=====================================================  ======================  ======================  ==========================

Trial 2 puts a BUFx24 2 um below every partition clock pin, the 16 lockup
latches of each partition behind a BUFx4 of their own, and the SRAM feed's
root net split by side, each half behind a BUFx24. It fixes a measured
cause: the global router gives the clock layers only to clock nets that
drive no clock sink, and counts a partition's clock pin and the lockup
latches as sinks, so the outer partitions' last hops took the signal range
and ran 60 to 67 um on M2 in the 3 um strip under the partitions. With a
station beside the pin every long hop drives only a buffer. Its worst
hold at FF grew, on paths from u_channel3 into the u_cfg_regs packet
registers, which hang on a packet gate's long leaf net that the placement
estimate reads short.

Trial 1, the stage judged on global-route parasitics, did not finish:
with the route as the estimate's source every ``insert_buffer`` rerouted
the design by itself, and with that avoided two attempts stopped at
EST-0104. Before the SRAM step it had raised the balance targets by 24 ps
(592.0 ps for ck_mem at SS, over the 590 ps budget). Trial 3 split the
slot's ungated registers into four regional heads, and the balance
overshot the outer two. Trial 4 took the divided muxes' shift input from
the matched buffer's output, which brings ck_half within 11.9 ps of
ck_mem in shift at FF; that change belongs in the clock root's RTL.

Not run: any detailed route or ECO on these trials, and trial 4 apart
from trial 3.
