top-cts-16: clock-pin slew, partition feeds and port registers in the top's clock stage, judged at global route
================================================================================================================

Trials of ``flow/lamprey_ecc/cts.tcl`` on a copy of top-route-10's
``stitched.odb`` and the partition's final views, 4 threads (the main build
uses 8), both sessions of the stage as ``mk/top.mk`` runs them. Each result
was timed in sessions that load one corner alone (SS, FF, TT): on the
stage's own placement estimate (clock wires as M5), and after a global
route with the detailed-route session's layers and adjustments. No repair
at global route, no detailed route and no shift-mode timing were run.

Causes
------

- Clock-pin slew. Placement put five packet registers of channel 0 and six
  of channel 3 in the 10 um channels beside the outer partitions. The tree
  builder reached them through leaves of the slot's tree, across the inner
  partition: ``clknet_2_2__leaf_u_cfg_regs.gen_channel[3]...`` ran from a
  BUFx24 at (510.5, 51.2) to registers at x = 622 um. Other leaves hung
  ICG clock pins and ck_qtr registers 55 to 110 um from their buffer, and
  the outer partitions' last hops drove the pin and 16 lockup latches over
  58 um. A net that drives a clock sink gets no clock layer from the
  global router. At TT the stage's estimate read 173.9 ps on 72 pins, and
  global route 410.6 ps on 91.
- Divided clocks in the two-corner session. With both corners loaded the
  timer gives ck_half and ck_qtr a latency up to their root mux midway
  between the corners' (113 ps at both). Timed a corner at a time the mux
  output is at 145.5 ps (SS) and 77.6 ps (FF), so ck_half's root comes
  36 ps after ck_mem's at SS and 19 ps at FF, and the stage's own report
  showed ck_half 33 ps early at SS. This is the root of ck_half's late
  partition pins (top-cts-14 found the same).
- Port registers. u_reset_mem.clear_copy[0] (and channel_half_phase[1])
  hang on a leaf of the ungated ck_mem tree that is reached round the
  south SRAM row, 60.9 ps after the mean at SS.

Changes
-------

Committed: a BUFx24 station below every partition clock pin, the lockup
latches behind a BUFx4 of their own and the SRAM feed split by side
(top-cts-15's trial 2); the lockup latches found through one pattern; the
off-slot registers of a gate on a buffer of their own fed from the gate;
a buffer among each far group of a leaf net's sinks (28); early leaves of
gated trees delayed like those of the ungated ones; the divided clocks'
arrivals corrected by the divider's own cell delays at each corner
(reports only, the per-domain balance is unchanged); port registers moved
to a leaf of their own branch nearer the mean (2 moved).

Not adopted: the matched delay chosen on the corrected latencies
(HB4xp67). In the stage's report the partitions' two clock pins came
within 7.7 ps at SS and 4.6 ps at FF, but ck_mem's top registers rose to
614.2 ps at SS, against 590 ps. A station halfway along the outer feeds'
hop under the inner partition raised every balance target by about 16 ps
at SS and was dropped.

Results
-------

SS and FF figures are midway between early and late, in one-corner
sessions. Pins are the partitions' clock pins, u_channel0 to u_channel3.

=============================================  ==========================  ==========================
figure                                         current flow                committed
=============================================  ==========================  ==========================
ck_mem top registers, SS, mean (min, max)      560.6 (517.9, 645.8) ps     580.4 (556.5, 671.5) ps
ck_mem top registers, FF, mean (min, max)      349.0 (326.3, 414.7) ps     361.6 (345.6, 426.5) ps
ck_half top registers, SS, mean (min, max)     602.4 (572.5, 650.9) ps     615.0 (579.0, 662.5) ps
ck_half top registers, FF, mean (min, max)     367.1 (343.9, 416.6) ps     374.4 (352.4, 418.0) ps
ck_mem pins, SS                                331, 327, 331, 333 ps       327, 340, 343, 330 ps
ck_half pins, SS                               347, 349, 349, 347 ps       357, 367, 367, 357 ps
ck_mem pins, FF                                239, 207, 211, 241 ps       224, 217, 220, 226 ps
ck_half pins, FF                               239, 225, 225, 239 ps       239, 239, 240, 240 ps
ck_mem partition flops after top, FF           24 to 57 ps                 21 to 31 ps
clock-pin slew, TT, stage                      173.9 ps, 72 pins over 60   56.1 ps, none over
clock-pin slew, TT, global route               410.6 ps, 91 pins over 60   53.8 ps, none over
clock-pin slew, SS, global route               410.8 ps, 144 over 60       65.8 ps, 23 over 60
hold at FF after the stage                     +5.0 ps                     +4.9 ps
hold buffers in the hold session               6,101                       4,839
setup at SS after the stage                    0.0 ps (lockup latches)     0.0 ps (lockup latches)
hold at FF, global route: worst, tns, ends     -33.9 ps, -14.2 ns, 1,776   -64.8 ps, -49.6 ns, 1,960
hold at SS, global route: worst, ends          -11.7 ps, 24                +0.7 ps, 0
ck_mem pins at global route, SS                353, 328, 343, 365 ps      334, 341, 418, 413 ps
ck_half pins at global route, SS               364, 357, 362, 370 ps      370, 377, 389, 385 ps
ck_mem port registers over 41.65 ps, GR SS     3 of 8 (+49.3 ps)           2 of 9 (+55.9 ps)
ck_half port registers over 41.65 ps, GR SS    0 of 6                      1 of 7 (+45.4 ps)
global-route overflow                          109                         338
=============================================  ==========================  ==========================

The first commit alone (stations and lockup buffer, run the same way)
gave at global route: overflow 117, FF hold -77.2 ps, -32.7 ns on 3,590
endpoints, TT clock-pin slew 577.7 ps on 52 pins (the packet gates'
leaves), 5,253 hold buffers, ck_mem top registers 568.1 ps at SS at the
stage.

With both commits, at global route the east partitions' ck_mem pins came 75 ps late. The
feed's hop from the clock root to the east slot corner took 260 um of
guides (76 on M5, 45 on M7) against about 150 in the current flow, with
M6 overflow at 247 against 58, and the worst FF hold (-64.8 ps) is on
phy3_rd_data into u_channel3 behind it. The current flow's worst
(-33.9 ps, u_channel3 into the channel-3 packet registers) is gone.

Open: the east feed's detour at global route; ck_half's pins 24 to 29 ps
after ck_mem's at SS and 13 to 22 ps at FF (the root gap above); the
stage's own port-register set lacks u_reset_mem.clear_copy[0], and
channel_half_phase[1] had no leaf of its branch within 60 um nearer the
mean; ck_mem's mean at SS rose 20 ps, 7 ps of it from the pin stations
and the rest from one more 24 ps delay on the ungated head.
