Lamprey-ECC integration guide
=============================

Lamprey-ECC is the inline RS(18,16) ECC engine between four DRAM channels
of the base die and their memory controllers. You place it as one hard
block, ``lamprey_ecc``, which holds four copies of the hardened channel
partition ``lamprey_channel`` (``u_channel0`` to ``u_channel3``, west to
east, the east pair mirrored) around a center slot with the 16 SRAMs, the
clock root and the shared units. The PHY row lies along the south edge and
the memory controllers along the north edge. This guide tells you how to
connect, clock, reset, power and test the block, and what the hand-off
contains. What the block does at its ports is specified in the Lamprey-ECC
interface specification, and how it is built in the Lamprey-ECC design
plan.

Neither level is signed off yet. The section "Known misses and limits"
lists what is open, and every figure below names the run that produced it
(run records in ``runs/``). Figures that rest on the SRAMs' typical-only
models are estimates.

Hand-off
--------

``make handoff`` builds the hand-off from the final layouts of both levels
into ``build/handoff/`` (``HANDOFF_DIR`` moves it). ``manifest.csv`` there
lists every file with its level, kind, corner, size and SHA-256.

============================================ ==========================================================
File                                         Contents
============================================ ==========================================================
``LEVEL.gds``                                layout. The top's GDS holds the partition's layout, and
                                             the fakeram cells are empty, as in the kit
``LEVEL.lef``                                abstract, every used layer obstructed
``LEVEL_slow.lib``, ``_typical``, ``_fast``  timing model at SS, TT and FF
``LEVEL.v``                                  netlist without fill, decap, tap and end cells
``LEVEL.physical.v``                         netlist with every placed cell
``LEVEL_slow.spef``, ``_typical``, ``_fast`` parasitics that the timing model of that corner was
                                             written from
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``      constraints of each mode, as described under Port budgets
``pins/*.csv``                               pin orders, copies of ``doc/pins/``
``lamprey_ecc.crossing_skew.txt``            clock arrivals at every crossing flop pair, SS and FF
============================================ ==========================================================

Each timing model is written in an OpenROAD session with that corner alone,
from the functional constraints without ``set_driving_cell`` and with the
scan paths kept, so that the models also carry the scan arcs. The
partition's abstract, timing models and parasitics are the ones that the
top was closed on, taken from the partition's build folder.
``make handoff`` writes the partition's typical views again from its final
layout and stops if the abstract or the netlist differs from them. If only
the timing model differs because the functional constraints have changed
since, it says so and keeps the views that the top was closed on.

The inputs are make variables, so that you can hand off another database:
``HANDOFF_CHANNEL_DB``, ``HANDOFF_TOP_DB``, their GDS and the top's DEF,
``HANDOFF_CHANNEL_VIEWS`` (the partition's views) and the sign-off exports
that the flat timing reads. ``make handoff`` never rebuilds a level. A
session that fails leaves none of its files behind.

Clocks
------

============ ======================= ========= ===================================================
Clock        Source                  Period    Use
============ ======================= ========= ===================================================
``ck_mem``   port, from the base     833 ps    PHY data, read and write pipelines, SRAM ports
             die's memory PLL
``ck_half``  ck_mem / 2, on block    1,666 ps  memory controller ports, PHY command port,
                                               configuration, pending-write tags
``ck_qtr``   ck_mem / 4, on block    3,332 ps  RAS sideband
``ck_shift`` port                    10 ns     scan shift only
============ ======================= ========= ===================================================

``ck_mem`` runs at half the DRAM pin rate and enters at the middle of the
south edge, beside the reset and test pins. A 2-bit counter at the clock
root makes ck_half and ck_qtr. Their rising edges are also rising edges of
ck_mem, and every ck_qtr rise is a ck_half rise, so the three clocks are
timed as synchronous.

The counter has no reset. ``div_sync`` puts it in step with the dividers of
the PHY and the memory controller. The block samples ``div_sync`` on
ck_mem, and a pulse sampled at ck_mem edge N makes edge N + 2 a common rise
of ck_half and ck_qtr. Drive ``div_sync`` from the same ck_mem register
that loads the neighbours' dividers, within the PHY input budget of
300 ps. Instances that run from one ck_mem can share one pulse, because a
pulse that finds a counter already in step changes nothing. A pulse that
finds a counter out of step moves the phase of its divided clocks, so pulse
``div_sync`` only while all three resets are asserted, no earlier than the
66th ck_mem edge after the last of them fell, and hold the resets for 64
ck_mem cycles after the pulse. Until then the resets' drains still pass reads
and writes between ck_mem and ck_half, and a phase move breaks them.

``test_mode`` selects ``ck_shift`` in place of all three clocks at the
root muxes, with the counter bypassed. Keep ``test_mode`` and ``scan_en`` at
0 and ``ck_shift`` at 0 in functional mode, and hold ``ck_mem`` at 0 while
``test_mode`` is 1. The constraints of each mode assume exactly these
values.

The port budgets count from the mean clock arrival at the block's
registers, so a neighbour's timing at each port moves with these arrivals.
The figures below are flat, over both levels, on the routed top before
its timing ECO:

=============================== ========== ========== ========== ================
Figure                          ck_mem     ck_half    ck_qtr     Run
=============================== ========== ========== ========== ================
mean arrival at the registers,  599.2 ps   632.1 ps   593.8 ps   top-signoff-3
SS
latest arrival, SS              669.5 ps   693.1 ps   611.1 ps   top-signoff-3
latest arrival, FF              457.9 ps   470.6 ps   371.6 ps   top-signoff-3
limit on insertion              590 ps     710 ps     710 ps
=============================== ========== ========== ========== ================

Inside a partition the trees add about 245 ps at SS from the partition's
clock pins, as its timing views give them (244 ps on ck_mem, 250 ps on
ck_half; top-route-10).

Resets
------

Each functional domain has an active-low reset port. The ports are
asynchronous. Each passes a two-flop synchronizer in the top and is then
used synchronously. Only a bound of one ck_mem cycle (833 ps) from the port
to the first synchronizer stage is timed.

============== ========== ============== =====================================================
Reset          Domain     Minimum length Clears
============== ========== ============== =====================================================
``rst_mem_n``  ck_mem     64 ck_mem      read and write pipelines, SRAM port logic, park slots
``rst_half_n`` ck_half    32 ck_half     command queue, pending-write tags, retry queue, read
                                         record, host word buffer, forward buffer, event
                                         pairing
``rst_qtr_n``  ck_qtr     8 ck_qtr       sideband queue and record framing
all three      all        64 ck_mem      the above, and the lane maps, scrub intervals and
                                         patrol addresses
============== ========== ============== =====================================================

At power-up, start ``ck_mem``, assert all three resets, wait 66 ck_mem
cycles, pulse ``div_sync`` and hold the resets for at least 64 ck_mem cycles
after the pulse. The resets can then be released in any order. A channel's
memory-controller ports stay not ready until both its ck_mem and ck_half
domains are out of reset.

A reset asserted alone during traffic first raises its domain's in-reset
flag. The channels then drop their readies and start no PHY command, SRAM
copy or forward read. The domain is cleared once every transfer already
started has finished, which the minimum lengths cover. The lane maps and
scrub intervals survive a reset of one or two domains, so a dead lane stays
marked. During ``rst_half_n``, read data of reads in flight is dropped, and
their RAS events are still reported. ``rst_qtr_n`` empties the sideband queue
into the dropped-event counts.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at
the slow corner). Both come in on M9 straps, 1.6 um wide at a 50 um pitch,
which the LEF and DEF carry as the block's supply pins. Sign-off feeds them
from bumps on M9, three rows at y = 35, 85 and 135 um, with VDD bumps at
x = 12.5 + 50k um and VSS bumps at x = 37.5 + 50k um (k = 0 to 13), each a
16 um pad that feeds its strap at three points. Put the base die's bumps
over the same columns and rows.

=================================== ========= ================= ============
Supply                              Power     Current at 0.70 V Run
=================================== ========= ================= ============
whole block, workload at TT         183.6 mW  262 mA            top-signoff-1
(estimate)
of which partitions and SRAMs       163.2 mW  233 mA            top-signoff-1
one partition                       18.5 mW   26.5 mA           channel-signoff-1
16 SRAMs, the specification's       34.0 mW   48.6 mA
fixed powers
=================================== ========= ================= ============

The specification allows 3% of static IR drop per rail for the block. The
drops of the two levels add, so the budget is shared between them:

========== ============= ============== ========================== =============
Level      Share of 3%   Drop at 0.70 V Measured                   Run
========== ============= ============== ========================== =============
partition  0.75%         5.25 mV        0.32%                      channel-signoff-12
top        2.25%         15.75 mV       VDD 14.5%, VSS within      top-signoff-3
========== ============= ============== ========================== =============

Sign-off takes each bump as an ideal supply, so the drop in the package and
in the base die above the bumps is yours to add. The top's drop is over its
share, see "Known misses and limits".

Pins and pin orders
-------------------

Every signal pin of a channel lies straight across from the partition pin
that it feeds. The PHY pins of each channel are on the south edge and its
memory-controller pins on the north edge, alternating between M3 and M5 in
bus order. The RAS sideband leaves at the west end on M6. The clock, reset
and test pins lie together at the middle of the south edge, on M5 and M7.

``doc/pins/`` holds the pin orders, one CSV file per channel and edge, one
for the RAS sideband and one for the shared pins. Each row gives a pin's
order along the edge (west to east, or south to north on the west edge),
its name, direction, layer and the DEF's placement point of the pin, in um
from the die's south-west corner.

========================= ============================================ ==========
File                      Pins                                         Count
========================= ============================================ ==========
``channelN_south.csv``    ``phyN_*`` of channel N                      610 each
``channelN_north.csv``    ``mcN_*`` of channel N                       1,080 each
``ras_west.csv``          ``ras_valid``, ``ras_ready``, ``ras_data``   34
``shared_south.csv``      clocks, ``div_sync``, resets, test and scan  40
========================= ============================================ ==========

The files are generated from the top's final DEF by ``make pin-orders`` and
committed. ``make pin-orders-check`` compares them with the DEF and fails
on any difference, and ``make handoff`` runs that check before it copies
them. ``make pin-order-cases`` shows the check failing on the bad layouts in
``tests/cases/pin_order/``. The present files are those of the 709.1 x
172.3 um die. The design plan's outline at the RTL freeze is a 4.5:1 strip
with a 108.0 x 154.5 um partition and a 741.2 x 164.7 um die. When both
levels are built at that size, generate the pin orders again.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the registers of the port's clock, at every corner. Each port is
driven by a BUFx4_ASAP7_75t_L and loaded with 4 fF, or 10 fF on the RAS
sideband.

======================= =========================================== ========= =================
Interface               Ports                                       Clock     Budget
======================= =========================================== ========= =================
PHY read and write data ``phyN_rd_*``, ``phyN_wr_*``                ck_mem    300 ps in and out
PHY command             ``phyN_cmd_*``                              ck_half   670 ps out
memory controller       ``mcN_*``                                   ck_half   750 ps in and out
RAS sideband            ``ras_*``                                   ck_qtr    1.8 ns in and out
divider load            ``div_sync``                                ck_mem    300 ps in
scan, shift mode        every data port                             ck_shift  3,000 ps in and out
======================= =========================================== ========= =================

The scan ports keep the PHY's budget in the functional constraints, but
carry no data in that mode.

The hand-off constraints are the committed constraints of each level and
mode, as sign-off reads them, with every budget's reference register
written out. The register nearest the mean arrival at both SS and FF on
the final layout is named with ``-reference_pin``, so the files read in any
timer without the sign-off helper that chose it. The partition's
constraints add 50 ps to each PHY and memory-controller budget, which the
top spends on its port buffer and wire.

The timing models carry the budgets as follows:

* The partition's models have setup and hold checks on its inputs and
  clock-to-output arcs on its outputs, related to its ``ck_mem`` and
  ``ck_half`` pins and including its own clock trees. The scan controls
  are left free while they are written, so the scan arcs are in them too.
* The top's models carry arcs only where the path is clocked by ck_mem:
  the PHY data ports, ``div_sync``, ``scan_en``, ``test_mode``,
  ``rst_mem_n`` and the scan ports of the ck_mem chains. The ports on
  ck_half and ck_qtr (memory controller, PHY command, RAS sideband,
  ``rst_half_n``, ``rst_qtr_n`` and the ck_half chains' scan ports) have no
  arcs, because OpenROAD's model writer keeps only clocks that enter at a
  port, and the divided clocks are made inside the block. Time those ports
  flat, from the netlists and parasitics of both levels with the hand-off
  constraints, or hold your side to the budgets above.

Scan
----

Each level has 16 chains of scan flip-flops, and chain k of the block runs
from ``scan_in[k]`` through the top's chain k and chain k of ``u_channel0``
to ``u_channel3`` to ``scan_out[k]``.

====================== ================== ======================== ==============
Chains                 Top segment        Each partition's chain   Whole chain
====================== ================== ======================== ==============
2, 7, 11, 14, 15       ck_mem, 757 to 758 ck_mem, 822 to 823       4,045 to 4,050
0, 1, 3, 4, 5, 6, 8    ck_half, 323 to    ck_half, 881 to 882      3,847 to 3,852
                       324
9, 12                  ck_mem, 757        ck_half, 882             4,285
10, 13                 ck_half, 324       ck_mem, 822              3,612
====================== ================== ======================== ==============

The top's ck_half segments also hold its ck_qtr flops. To shift, set
``test_mode`` and ``scan_en`` to 1, hold ``ck_mem`` at 0 and clock
``ck_shift`` at up to 100 MHz for at least 4,285 cycles. Every link runs from a flop's inverted
output to the next scan input, so a chain of odd length delivers its data
inverted. The chain descriptions (``chains.txt`` in each level's build
folder) give each segment's length and whether it inverts. Every chain of
both levels was shifted through in a simulation of the final netlists
(top-signoff-1). The two flops of the divider counter are on no chain. No
test patterns are part of the hand-off.

The plan keeps each chain in one clock domain and puts a lockup latch at
each junction between the two levels. The layout in this hand-off has no
lockup latch. Chains 9, 10, 12 and 13 change domain at the junctions,
because the top's chain description gives them the other domain than the
partition's own does. Hold in shift mode is open (see "Known misses and
limits"). The top's stitching script has since been changed to run each
top chain as one segment after ``u_channel3``, and the RTL now has a
lockup latch behind each partition's scan output, so the chain lengths and
junctions above hold for this layout only.

RAS sideband and configuration
------------------------------

RAS events leave on ``ras_valid``, ``ras_ready`` and ``ras_data[31:0]`` at
ck_qtr, a valid/ready port that moves one word per ck_qtr edge where both
are high. Events travel as records of 32-bit words, and ``ras_data[31]`` is
1 on the first word of each record. Bits [30:28] of that word give the
type, [27:26] the channel and [25:22] the events of that channel dropped
that no earlier first word has reported, saturating at 15.

====== ============ =====================================================
Type   Record       Carries
====== ============ =====================================================
0      UNCORR       an uncorrectable stripe: kind, beat mask, park slot,
                    stripe address (two words)
1      CORR         beats corrected since the channel's last CORR record
                    (two words)
2      DUMP         a park slot's raw rows (41 words), or a refusal (one
                    word)
====== ============ =====================================================

The block never waits for the sideband. When its queue of eight records is
full, events are counted as dropped, so you can hold ``ras_ready`` low
without stalling the channels.

The lane-fault maps and scrub intervals are set in band. A CONFIG command on
a channel's memory-controller port is followed by one host word, the
packet. Only its bits [63:0] are read, bits [3:0] hold the opcode, and
other opcodes are ignored.

====== =================== ===============================================
Opcode Packet              Field
====== =================== ===============================================
0      barrier             none
1      set lane map        [49:32], bit s set for a dead sub-channel s
2      set scrub interval  [63:32] in ck_half cycles, 0 stops patrol reads
3      dump park slot      [37:32] slot
4      release park slot   [37:32] slot
====== =================== ===============================================

The field layouts, the ordering of CONFIG against reads and retries, and
the record contents bit by bit are in the Lamprey-ECC interface
specification, sections "Configuration packets" and "RAS sideband".

Known misses and limits
-----------------------

The partition in this hand-off is the one built by ``make`` on the 4.5:1
outline from the current sources, which gives SIGNOFF PASS
(channel-signoff-12); ``make handoff`` last ran on the earlier partition
of channel-signoff-10, before the 0 ps minimum on ``pw_rd_*``. The top is not
signed off. Its last finished layout (top-route-10, commit ad8f0df) is of
earlier sources: it lacks the RTL mends of the park store's slots across
resets and of the RAS sideband's dumps and dropped counts, and it has not
been through its timing ECO. On the current sources the top has been laid
out only through global route (top-route-14). The top's views, pin
orders and crossing-skew report have therefore not been written from a
layout of the current sources, and the table gives top-route-10's figures
before its ECO. Each miss stands in the sign-off pending list with its
figure.

================================= ======================= =========================== =================
Target                            Limit                   Measured                    Run
================================= ======================= =========================== =================
partition setup, SS               met                     +13.1 ps                    channel-signoff-12
partition hold, FF                met                     +5.0 ps, both modes         channel-signoff-12
top setup, SS                     met                     met, both modes             top-signoff-3
top hold                          met                     -38.0 ps func FF, -126.1 ps top-signoff-3
                                                          shift SS, not repaired
flat timing, both levels          met                     setup -70.0 ps SS, hold     top-signoff-3
                                                          -42.2 ps FF, shift hold
                                                          -126.0 ps
clock insertion, SS               590 ps ck_mem, 710 ps   669.5 ps, 693.1 ps,         top-signoff-3
                                  divided                 611.1 ps
clock skew per domain             100 ps                  ck_mem 621.5 ps (divider    top-signoff-3
                                                          flop), ck_half 133.9 ps
crossing skew per flop pair       80 ps                   within 80 ps on functional  top-signoff-3
                                                          pairs; up to 309.5 ps on
                                                          scan links through lockup
                                                          latches
top static IR drop                2.25%                   VDD 14.5% in the strip      top-signoff-3
                                                          south of the partitions
clock-pin slew at TT              60 ps                   323.7 ps on 71 top pins     top-signoff-3
data slew, SS                     320 ps                  466 top pins over, before   top-signoff-3
                                                          the ECO's slew repair
LVS                               stock block's classes   passes                      top-signoff-3
equivalence, top                  equal                   48 partition scan inputs    top-signoff-3
                                                          differ
outline                           strip of about 4.5:1    743.85 x 164.16 um, 4.53:1  top-place-5
placed cells                      about 116,000           about 250,000               channel-place-6,
                                                                                      top-place-5
================================= ======================= =========================== =================

The crossing-skew report in the hand-off lists every ck_mem and divided
clock flop pair at SS and FF, with both arrivals, their difference and its
verdict, and ends with the count over 80 ps and the worst pairs. Pairs
between ck_half and ck_qtr are not in it.

These limits also apply to what you receive:

* The SRAMs are the kit's fakeram models with typical views only. Their
  timing carries a 10% derate at every corner, their power is the
  specification's fixed figure, and their GDS cells are empty.
* The top's timing models have no arcs on the ck_half and ck_qtr ports
  (see "Port budgets").
* The gate-level simulations pass on both levels' final netlists
  (channel-signoff-10, top-signoff-3). The scan shift simulation passes
  on the partition's final netlist; the top's chains were last simulated
  on the 4.12:1 netlists (top-signoff-1).
