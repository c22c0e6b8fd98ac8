top-cts-14: the divided clocks timed from the divider's cells, and the matched delay chosen on them (trial, not adopted)
======================================================================================================================

A trial copy of ``flow/lamprey_ecc/cts.tcl`` at commit 88677f9, run on the
stitched top of top-route-10 (the partition's final views) at 4 threads in
a build folder of its own. It differs from the committed script in one
thing: every divided-clock arrival that the two-corner session reads is
corrected by the difference between the divider's own timing and the
timer's figure at the ck_half or ck_qtr mux. The divider's timing is the
ck_mem arrival at the divider flop's clock pin plus the flop's, the
inverter's and the mux's arc delays at that corner, each read with
``report_dcalc -scene``. At the ck_half mux::

                       from the divider's cells   timed in the two-corner session
  slow corner          145.9 ps                   113.3 ps
  fast corner           76.9 ps                   113.3 ps

These agree within 1 ps with sessions that load one corner alone
(top-cts-13). On the corrected figures the matched-delay loop picks
HB4xp67_ASAP7_75t_SL (ck_mem minus the divided roots -1.6 ps at SS, +0.3
ps at FF) in place of BUFx4_ASAP7_75t_SL (-34.7 and -17.8 ps).

From ``reports/cts.txt``, after setup repair, SS, against the committed
script on the same input (top-route-10)::

                                   top-route-10          top-cts-14
  matched delay                    BUFx4_ASAP7_75t_SL    HB4xp67_ASAP7_75t_SL
  ck_mem top registers             560.6 ps              594.3 ps
  ck_mem partition flops           571.0 to 577.1 ps     604.8 to 610.8 ps
  ck_half top registers            571.0 ps (1)          604.3 ps
  ck_qtr top registers             566.2 ps (1)          598.7 ps
  div_sync setup into the divider  19.3 ps               17.1 ps
  FF alone, hold before repair     -61.7 ps, -33.4 ns    -61.8 ps, -34.2 ns
  hold buffers                     6,101                 5,901
  (1) the two-corner figure, about 32 ps early at SS

Decision: not adopted. Matching the roots puts the ck_mem registers and
partition flops 4 to 21 ps over the 590 ps insertion limit at SS and
saves only 200 hold buffers at FF. The committed script keeps
BUFx4_ASAP7_75t_SL, which leaves ck_mem about 35 ps ahead of the divided
clocks at SS and 18 ps at FF (within the 80 ps crossing limit) and its
registers under 590 ps. Because the correction is the same offset for
every pin of a clock, the per-domain balance gives the same result with
or without it, so only the matched delay and the reported divided-clock
figures depend on it. The ck_mem to ck_qtr crossing's hold at SS, which
that lead costs, is not repaired by the flow (it repairs hold at FF
alone) and was not timed in this trial.
