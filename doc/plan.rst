Lamprey-ECC design plan
=======================

Lamprey-ECC is built at two levels. The channel partition
``lamprey_channel`` holds the read, write and command paths of one DRAM
channel. It is hardened once and placed four times. The top level
``lamprey_ecc`` places the four copies in a row, two on each side of a center
slot that holds the 16 SRAMs and the units shared by the channels. What you
see at the ports and registers of both levels is given in the Lamprey-ECC
interface specification, and this plan does not repeat it.

Figures marked as estimates rest on the first estimates of cell area. They
are replaced by measured figures once synthesis and placement have run, and
each is given with its formula so that you can redo it.

Levels and sizes
----------------

========= ==================== ====================== ========================
Level     Module               Instances              Planned placed cells
========= ==================== ====================== ========================
partition ``lamprey_channel``  ``u_channel0`` to      53,400 each (corrected
                               ``u_channel3``, west   from 26,000, see below)
                               to east
top       ``lamprey_ecc``      one                    35,400 of its own
                                                      (corrected from 12,000),
                                                      plus 16 SRAMs
========= ==================== ====================== ========================

``u_channel2`` and ``u_channel3`` are mirrored about the vertical axis (MY),
and the center-side pins of all four copies face the center slot.

The top contains these units:

================ ======= =======================================================
Unit             Per     Contents
================ ======= =======================================================
``park_store``   channel two 256x128 SRAMs (raw data) and one 256x34 SRAM
                         (check symbols and beat flags), 64 slots of four rows,
                         slot allocation, retiming registers
``pw_store``     channel one 64x256 SRAM, 32 entries of two rows, copy writes
                         and forward reads, retiming registers
``scrub_sched``  block   interval counter and patrol address of each channel
``cfg_regs``     block   CONFIG packet decode, lane maps, scrub intervals, dump
                         and release requests
``ras_out``      block   event pairing, record queue, ck_half to ck_qtr
                         crossing, sideband framing, dump readout
``clock_root``   block   scan muxes, divider counter, matched delay,
                         ``half_phase``
``reset_sync``   domain  two-flop synchronizer, in-reset flag, drain counter,
                         fan-out pipeline
================ ======= =======================================================

The planned sizes count placed cells. Placement adds a buffer at each
switching port (about 2,700 per partition and 6,800 at the top), the clock
trees and the hold cells. A synthesized count is therefore turned into a
prediction before it is compared with the plan::

  placed = synthesized + port buffers + clock tree cells + hold cells

The last two terms come from the first placement. ``PENDING_ENTRIES``, the
pending-write entries per channel (16 to 32, planned at 32), moves the
prediction by about 3,000 to 6,000 cells and is used to trim an overshoot of
that size. A larger difference is recorded as a corrected planned size. The
design is not padded or cut to meet a size, and the 64x256 SRAM keeps its
full size whatever the setting.

The first synthesis and placement (run records channel-place-3 and
top-place-1, and the size record in runs/) gave 53,413 placed cells per
partition and 35,397 at the top, so the block places about 249,000 cells
before its clock trees and hold cells, against the 116,000 first planned.
``PENDING_ENTRIES`` is set to 16, the setting nearest the plan, which removes
about 1,750 placed cells per partition. The rest of the difference is the
design's storage: each partition holds 13,690 flip-flops (the eight-word host
buffer is 4,096 of them, the forward buffer 1,024, the pin registers about
3,700 and the read pipeline 2,600), and the ASAP7 scan flip-flop has only an
inverted output, which costs about 8,600 inverters per partition. The top
holds about 7,500 flip-flops, most of them the registers on both sides of
the SRAMs. The corrected planned sizes in the table above are these placed
counts. The first clock tree of the partition (channel-cts-3) added about
5,500 hold buffers on the crossings and the scan paths, which is counted on
top of them.

Clocks
------

Clock root
~~~~~~~~~~

The block receives ``ck_mem`` and ``ck_shift``. Three scan muxes, selected by
``test_mode``, form the root of the clock trees:

=========== ============================ ====================================
Mux         Input at test_mode 0 / 1     Drives
=========== ============================ ====================================
ck_mem mux  ``ck_mem`` / ``ck_shift``    the divider counter, and through the
                                         matched delay the ck_mem tree
ck_half mux counter bit 0, inverted /    the ck_half tree
            the matched delay's buffer
ck_qtr mux  counter bit 1, inverted /    the ck_qtr tree
            the matched delay's buffer
=========== ============================ ====================================

The counter and its load by ``div_sync`` are described in the interface
specification, section "Clocks". ``div_sync`` is registered on the ck_mem
tree before it loads the counter. Its port budget counts from the mean
clock arrival at the registers, like the PHY inputs', while the counter's
flops stand at the root before any tree, so sampled straight into the
counter it missed setup by about 495 ps at 900 ps of insertion
(top-cts-3), and by about 170 ps even at the specification's 590 ps. The
register costs one ck_mem cycle between the pulse and the common rise. The counter is clocked from the ck_mem mux
output, which puts it on ck_shift in shift mode like the other registers. The
matched delay in the ck_mem branch copies what the divided branches pass
after that mux: the counter flop's clock-to-output and a second scan mux of
the same cell. The three trees therefore start together. Generated clocks are
defined at the outputs of the ck_half and ck_qtr muxes, not at the
counter's pins.

In shift mode the divided muxes take ``ck_shift`` from the output of the
matched delay's buffer, which carries it behind the ck_mem mux. Every tree
then passes the ck_mem mux, that buffer and one mux cell, as in the
functional mode. Taken from the port, the divided trees led the ck_mem tree
by the matched delay in shift mode, where the routed top missed hold on
its scan links by 126 ps at SS (top-signoff-3). With ``test_mode`` at 0
the shift leg of each mux is held off, so the buffer's extra loads change
no function.

The clock stage sizes the matched delay's buffer for both corners at once,
on the divided clocks' true latencies timed a corner at a time, and aims
each partition's ck_mem and ck_half pins at one time, because the
partition closes its crossings with both pins together. Matched at SS
alone, ck_half reached the partitions 44 to 51 ps after ck_mem at SS and
29 to 47 ps at FF (top-route-11); matched at both, with an HB2xp67 delay
cell in place of the RTL's buffer, the pins came within 17 ps at SS and
30 ps at FF at global route, and ck_mem's mean at the top's registers rose
from 595.8 to 631.4 ps at SS (top-route-12). Whatever is left shows in
the crossing-skew report, which holds every crossing flop pair within the
specification's 80 ps.

The counter has no reset. A four-state simulation therefore pulses
``div_sync`` before the resets end, or no divided clock leaves X.

The partitions receive ck_mem and ck_half on their south edge. ck_qtr is used
in the top only.

Phase signal
~~~~~~~~~~~~

``clock_root`` drives ``half_phase`` to each partition from a ck_mem register
of its own, placed near that partition. Each loads the counter's phase one cycle ahead, because the
partition's pin register adds a cycle. At the output of that pin register
``half_phase`` is 1 when the next ck_mem rising edge is also a ck_half rising
edge. The top's own crossing registers use a local copy with the same
meaning.

Crossings
~~~~~~~~~

ck_mem and ck_half split at the root. Their insertions have no common path
below it, and 5% OCV applies to both. With up to 80 ps between them at a
crossing pair, a same-edge hold check fails at the fast corner on most
crossing bits. Each partition has about 1,500 such bits (estimate), made up
of read data towards the host port, host write data towards the encoder,
pending-write copies and forwards, the lane map and the events. A buffer or
two on each would add 1,500 to 3,000 cells per partition, and would lengthen
the same paths at the slow corner.

These crossings follow the rule of the interface specification, section
"Clocks". Every ck_mem register that captures from ck_half, or that feeds a
ck_half register, loads only at a ck_mem edge that is not a ck_half edge. Its
load enable is decoded from ``half_phase``, through the register's clock gate
where it has one. Data on a crossing therefore never changes at a shared
edge, and the hold check that matters is one ck_mem cycle away from the one
that the timer assumes. The func mode constraints move it with a multicycle
hold of one ck_mem cycle:

================== =============================== ============================
Direction          Exception                       Reason
================== =============================== ============================
ck_half to ck_mem  ``set_multicycle_path -hold     the capture register ignores
                   -end 1``                        the shared edge at which its
                                                   data was launched
ck_mem to ck_half  ``set_multicycle_path -hold     the launch register never
                   -start 1``                      changes at a shared edge
================== =============================== ============================

Setup stays single-cycle at ck_mem. The exceptions name the crossing register
banks, exist in the func mode only, and carry their reason in the SDC. The
testbench asserts, at each crossing bank, that its load enable is low at each
ck_mem edge that is also a ck_half edge.

Hold cells are used instead on the following paths. They are counted in the
placed-cell prediction of their level.

=============================== ===============================================
Path                            Reason
=============================== ===============================================
ck_half to ck_qtr and back, in  under 100 bits (estimate), one record entry
``ras_out``, and the ck_qtr     and its handshake, too few to justify a
in-reset flag                   second phase signal
SRAM data, address and enable   only where the SRAM clock pin can't lead its
inputs                          input registers by 25 ps at the fast corner
=============================== ===============================================

Clock distribution
~~~~~~~~~~~~~~~~~~

The three clocks leave the clock root on twin branches that are built to
match. A strong driver follows each root mux, the ck_mem branch carries a
matched delay for the divider's clock-to-output, and each partition clock
pin is fed over equal M6 and M7 wires at double width and spacing from
buffer stations on free ground: the entry channel at the slot's south
corner and, for an outer partition, the plain channel beside it. The top's
own registers hang on a tree built from the same root drivers, delayed at
its root until they arrive with the partitions' flops. The alternative,
ck_half and ck_qtr formed by clock gates on the ck_mem tree near their
registers, would share almost all of the path between the clocks, but
changes the RTL, the clock definitions and every crossing exception, and
the budget below closes without it.

The table gives the budget of each stage from the ``ck_mem`` pin to the
register clock pins at both levels, at the slow corner (SS), with the
figures measured on the first routed layouts (top-route-3 and
channel-route-3, slow corner, extracted). Figures at the fast corner (FF)
are about 0.6 times the slow ones.

============================ ============================== ======== ======== =====================
Stage                        Cells                          ck_mem   ck_half, Measured, ck_mem /
                                                            (ps)     ck_qtr   divided (ps)
                                                                     (ps)
============================ ============================== ======== ======== =====================
Root mux                     AO22x2 scan mux                50       50       47 / 47
Divider or matched delay     counter flop, inverter and     100      100      173 / 192
                             mux, or buffer and mux, all
                             in the clock root fence
Root drivers                 one BUFx24 per tree and per    30       30       40 / 36
                             feed, in the fence
Partition feeds              one BUFx24 station for an      90       90       228, then 228 of
                             inner partition, two for an                      balance buffers
                             outer one
Partition tree               SLVT BUFx4 to BUFx24 on M5,    280      280      296 / 320
                             ck_mem delayed to ck_half
**At the partition flops**                                  **550**  **550**  1,000 / 1,115
Top register tree            tree from the root drivers,    370      370      about 340, then
                             delayed at its root                              balance buffers
**At the top registers**                                    **550**  **550**  825 (estimate)
Limit                                                       590      710
============================ ============================== ======== ======== =====================

The measured column is from the first routed layouts, whose top register
tree had not been built: the tree builder skipped the root nets, because
their drivers were buffers of its own list, and the top's registers hung on
repeater chains (top-cts-10). With a tree under every head and balancing by
branch, on the 4.5:1 outline at the placement estimate (top-cts-11, SS),
ck_mem reaches 585 ps at the top's registers and 618 to 635 ps at the
partition flops, and ck_half and ck_qtr 612 to 619 ps. The partition feeds
of the outer partitions set the ck_mem figure, about 45 ps over the limit.

The crossing pairs need ck_mem and the divided clocks within 80 ps of each
other at both ends of every pair. Inside a partition both clocks come from
matched feeds and the partition delays the earlier tree at its root, so a
pair sees the mismatch of the root (20 ps at FF, where the flop and the
buffers scale apart), of the feeds (10 ps) and the spread of the two leaf
groups (40 ps): 70 ps. At the top the register tree of each clock is
balanced to the same target, with the same parts.

The top balances at SS, so the cells that pad its branches must slow from
FF to SS as the partitions' trees do, or the two part at FF. The
partitions' SLVT trees and feeds keep about 0.68 of their SS latency at
FF. The padding is SLVT BUFx12 (0.66 to 0.68 at light load) and the gated
branches hang on SLVT ICGx4 (0.54 to 0.62); with LVT BUFx4 (0.59 to 0.63)
and RVT ICGx4 (0.48 to 0.55) the partitions' flops clocked 20 to 37 ps
after the top's ck_half registers at FF (top-cts-18).

Skew is held to 100 ps per domain across the hierarchy: the flops of one
partition spread over 60 ps, the four partition pins over 15 ps, and the
top's registers over 60 ps, all centred on the same target. The clock
gates' branches count with the ungated ones. They are balanced against
them on global-route parasitics at both corners, because on the placement
estimate alone they came in up to 330 ps late at FF once routed
(top-route-3).

Three rules follow from the budget:

- The ``div_sync`` register hangs on the ordinary ck_mem tree. At 550 ps it
  reaches the counter at the root about 200 ps before setup at SS, and its
  hold into the counter is a full insertion long.
- The SRAM clock pins hang on the register tree, next to the registers that
  feed them, and meet the SRAMs' 50 ps of hold with buffers on their inputs.
- The clock nets keep their non-default rules through global and detailed
  routing.

Resets
------

Each domain's reset port passes a two-flop synchronizer in ``reset_sync``.
The in-reset flag rises straight from it, and reaches the partitions through
the fan-out pipeline (the top's register and the partition's pin register).
``reset_sync`` then counts a fixed drain in its own clock before it starts the
clear. A fixed count is used instead of tracking transfers, because the
tracking state lives in the domain being reset and can hold any value at
power-up. The clear passes the same fan-out pipeline and stays on while the
port is low. In shift mode ``test_mode`` holds the synchronized resets
inactive.

The drain is set by the longest transfer that can have started before the
flag took effect. For rst_mem_n and rst_half_n that is a READ whose PHY
command leaves in the last issue slot: it returns after the PHY read latency
of at most 24 ck_mem cycles, its four PHY words take three more, and the last
word then passes the read pipeline to the ck_half crossing register. A WRITE
issued in the same slot ends earlier, six ck_mem edges to its first PHY word
and three more to its last, 11 cycles in all. Each minimum length in the
interface specification, section "Resets", is the sum of these parts with
margin for fan-out stages that placement may add.

=============================================== ========= ========== =========
Part                                            rst_mem_n rst_half_n rst_qtr_n
=============================================== ========= ========== =========
synchronizer, plus one cycle for where the      3         3          3
asynchronous edge falls
fan-out pipeline                                2         2          1
last PHY command still issued                   2         1
PHY read latency, at most                       24        12
burst, three more PHY words                     3         2
read pipeline to the ck_half crossing register  5         3
events to the top's event pairing                         2
sideband word in flight                                              1
clear                                           1         1          1
sum                                             40        26         6
specification's minimum length                  64        32         8
unit                                            ck_mem    ck_half    ck_qtr
=============================================== ========= ========== =========

The ck_half column converts ck_mem parts by halving and rounding up. For
rst_mem_n the last command is the one that the ck_half issue logic selects
before it samples the flag, up to two ck_mem cycles after the flag arrives.
For rst_half_n the events of the drained reads must reach the top before the
event pairing in ``ras_out`` is cleared, because the interface specification
still reports them. rst_qtr_n drains only the sideband word on the port, and
empties the queue in the clear cycle itself.

The lane maps, scrub intervals and patrol addresses are cleared when
``cfg_regs`` sees all three clears at once. The longest of the three sums is
rst_half_n at 26 ck_half (52 ck_mem), and bringing the other two clears into
ck_half takes one ck_half cycle more, so all three together need 54 ck_mem
against the specification's 64.

Read latency
------------

The interface specification limits the read path to 11 ck_mem cycles from the
PHY pins to the host pins. Counted in ck_mem edges after the first PHY word of
a host word is sampled:

================= ================================================ ==========
Stage             Register                                         Edge
================= ================================================ ==========
capture           partition pin register on ``phy_rd_data``        0
syndromes         S0 and S1 of both beats                          1
solve             error position or erasure values, and the        2
                  ``park_*`` pin registers
correct           none, applied on the way into the pack register
pack              host word, loaded at an edge that is not a       4 or 5
                  ck_half edge
crossing          first ck_half register                           5 or 6
host pin register ``mc_rd_data`` pin register                      7 or 8
================= ================================================ ==========

The first PHY word of a host word waits in a hold register while the second
is solved. A PHY command leaves at a ck_half edge, so the parity of the PHY
read latency sets the phase. An odd latency gives 7 cycles and an even one 8.
The testbench counts one edge more, from the edge after which its PHY model
drives a word to the edge at which its host model samples the pins, so it
reads 8 or 9. The workload run covers both parities and measured 9 cycles,
which leaves two ck_mem cycles of room under the limit.

Floorplan
---------

Outline
~~~~~~~

The outline is a strip with the PHY ports on the south edge and the memory
controller ports on the north. From west to east it holds a 5 um west band
for the RAS sideband's port logic, ``u_channel0``, a plain channel,
``u_channel1``, the center slot, ``u_channel2`` and ``u_channel3`` (both
mirrored, with a plain channel between them) and a 5 um east band. The
partitions stand between thin north and south bands for the top's port
buffers and their hold buffers.

Every size is derived from the synthesized areas at a starting utilization
of 52%. The partition's figure is its cell area over its core. The top's
figure is its cell area plus the SRAM area over the center slot, and the
floorplan check reads that region. The partition's floorplan solves the
strip's shape: it reads its own cell area and takes the top's cell and SRAM
areas as fixed figures, those of the top synthesis that the outline was first
built on (4,712.1 and 18,960.5 um2). It finds the partition height at which
the whole strip comes out at 4.5:1. A later change of the top's RTL then
leaves the partition alone and shows only in the top's utilization.
The fixed parts are a 1.08 um core margin on each side of both levels, the
north and south bands (3.24 and 4.86 um), the 5 um end bands and the two
plain channels (9.856 um, so that a mirrored copy moved by a pin grid step
stays within 10 um).

====================================== ===================================== ==============
Quantity                               Formula                               Value
====================================== ===================================== ==============
partition cell area, A_p               synthesis, flops at scan size         8,359.3 um2
top cell area, A_t                     fixed, flops at scan size             4,712.1 um2
SRAM area, A_s                         from the LEF sizes                    18,960.5 um2
partition die width, w_p               A_p / 0.52 / (h - 2.16) + 2.16,       107.7 um
                                       snapped to sites
top die height, H                      h + 3.24 + 4.86 + 2.16, snapped       164.7 um
                                       to rows
center slot width, w_s                 (A_t + A_s) / 0.52 / (H - 2.16)
die width, W                           31.87 + 4 w_p + w_s                   742.9 um
partition height, h                    W / H = 4.5, solved by bisection,     154.4 um
                                       snapped to rows
====================================== ===================================== ==============

The top's floorplan sizes its slot from the same fixed figures. On the
netlists of top-cts-6 the die came out at 743.4 x 164.2 um (4.53:1, 122,041
um2) with a 107.6 x 154.4 um partition abstract. The first cut of the plan,
from the first area estimates, was a 4.4:1 strip with 72 um partitions; the
first synthesis gave 103 x 162 um partitions and a 4.12:1 strip (top-route-3).

Partition pins
~~~~~~~~~~~~~~

Each partition has three pin edges. The clock, reset, test and PHY pins are
on the south edge, the memory controller pins on the north edge, and the
center-side pins on the edge that faces the center slot (east for
``u_channel0`` and ``u_channel1``).

The north edge carries 1,080 pins: 42 of the command port, 514 of the write
port and 524 of the read port. They alternate between M5 and M3 in bus order,
which puts 540 on each layer, and no layer may be filled beyond 60% of its
tracks. The pitches come from the ASAP7 technology LEF:

======== ========== =================== ==================== ===============
Layer    Pitch (um) Pins                Minimum edge (um)    Fill at 105.6 um
======== ========== =================== ==================== ===============
M3       0.036      540                 540 x 0.036 / 0.6    18%
                                        = 32.4
M5       0.048      540                 540 x 0.048 / 0.6    25%
                                        = 43.2
======== ========== =================== ==================== ===============

M5 sets the minimum north edge at 43.2 um, which the partition's 105.6 um
core meets with margin. Had the pins been shared in proportion to the tracks of each
layer, the bound would be 37.0 um. If a later size makes an edge fuller than
60%, the partition is made wider and shorter before anything else is tried.

The center-side edge carries 977 pins, counted from the interface
specification, section "Partition interface":

=================== ====
Group               Pins
=================== ====
``pw_*``            521
``park_*``          293
``ras_ev_*``        46
``scrub_*``         33
``cfg_*``           84
total               977
=================== ====

These pins are on M4 (pitch 0.048 um), the highest horizontal layer of the
partition, and by the 60% rule they need at least 977 x 0.048 / 0.6 = 78.2 um
of the 154.4 um edge. The tighter limit lies at the top. The outer
partitions' pins face the inner partitions, and their buses cross them on the
top's M6, the only horizontal layer above the partition's M1 to M5. The M6
tracks over an inner partition count as follows:

========================================================= ========
Item                                                      Count
========================================================= ========
M6 tracks over the partition's 154.44 um (pitch 0.064 um) 2,413
less the top's M6 straps (29 pairs of 0.288 um every      380
5.4 um, with the 0.072 um spacing of wide metal)
free tracks, 13.2 per um                                  2,033
less any routing adjustment (M6 has none)                 0
tracks for signals                                        2,033
========================================================= ========

The buses of the outer partition cross it bus by bus:

=================== ==== ================= ========================
Bus                 Pins Nets routed at    Share of the free tracks
                         the top
=================== ==== ================= ========================
``pw_req_*``        264  264               13%
``pw_rd_*``         257  257               13%
``park_*``          293  293               14%
``ras_ev_*``        46   46                2%
``scrub_*``         33   33                2%
``cfg_*``           84   56                3%
top's own nets                about 50          2%
total                         about 1,000       49%
=================== ==== ================= ========================

The top decodes only 36 of the 64 ``cfg_data`` bits, so 28 of the pins have
no net to route. The top's own nets over an inner partition are the scan
chains, the resets, the phase signal and the clock feeds of the outer
partition's south edge, and the scan links between the two partitions.

The global router counts fewer tracks than this. Over a block it keeps only
half the tracks of the layer just above the block's highest obstruction,
which leaves 4 of the 8 or 9 M6 tracks of a 0.57 um gcell, about 870 across
an inner partition. That is fewer than the outer partition's buses alone, so
no placement of these pins lets the top's global route end without overflow
over the inner partitions, and the router moves the excess into the port
bands beside them, where M2 and M4 overflow as well (top-route-4). The
detailed router has every free track. On top-route-3 it cleared the global
route's 534 M6 overflows and left no marker.

Each bus takes a band of the edge. A band holds at most 8 pins per um, about
60% of the free M6 tracks beside it, so that the nets stay within the rows of
their band. The bands are stacked from the north end of the core, in the
order of the SRAM pins that they feed, and each lies level with those pins
or next to them. The partition stands 4.08 um above the top's origin, which
is a whole number of M4 pitches, so every pin stays on an M4 track of the
top. A copy mirrored about the vertical axis keeps its heights, so the bands
of ``u_channel2`` and ``u_channel3`` lie at the same heights as the others.

============= ====================== ===== ============== ============== =======================================
Band          Ports                  Pins  Partition edge At the top     SRAM pins or registers, at the top
                                           (um)           (um)           (um)
============= ====================== ===== ============== ============== =======================================
pending-write ``pw_req_*``           264   120.4 to 153.4 124.4 to 157.4 64x256 write data (135.8 to 148.1),
request                                                                  address and controls (155.3 to 162.9)
pending-write ``pw_rd_*``            257   88.2 to 120.4  92.3 to 124.4  64x256 read data (116.4 to 128.6)
read
spine         ``scrub_*``,           163   67.9 to 88.2   71.9 to 92.3   ``scrub_sched``, ``ras_out`` and
              ``ras_ev_*``,                                              ``cfg_regs`` in the spine
              ``cfg_*``
park          ``park_*``             293   31.2 to 67.9   35.3 to 71.9   256x128 write data (40.3 to 76.9), and
                                                                         256x34 write data below it (19.2 to 36.6)
============= ====================== ===== ============== ============== =======================================

Within a band the pins run in bus order from south to north, with the
pending-write address and controls at the north end, level with the 64x256
address, and the park check symbols and flags at the south end, nearest the
256x34. On M4 each band fills 38% of its tracks. The south 30 um of the edge
carries no center-side pin, which leaves those M6 rows to the top's own nets
for the outer partition's south edge.

The read-data and spine inputs need hold buffers next to their pins (one
or two BUFx2 each at FF with a 0 ps minimum). Placed freely, the logic
filled the 5 um beside those pins to 95% once the buffers were in, and
global routing overflowed there (channel-route-9). The partition's global
placement therefore holds the 12 um beside the east edge's inputs to a cell
density of at most 45%, which leaves them room (channel-route-10).

The south edge carries 610 PHY pins and 41 clock, reset, phase and test pins,
alternating on M5 and M3 like the north edge, and needs 26.1 um.

Port budgets
~~~~~~~~~~~~

The specification's port budgets apply at the block's edge, and count from
the mean clock arrival at the port registers. A partition's north and south
edges lie 5 um from the block's edges, and the top puts no retiming register
on these ports. The top takes a port buffer, under 10 um of wire, and an
allowance for the difference between the two levels' mean clock arrivals,
50 ps in all (estimate). The partition's constraints add that to the top's
budget.

================= ======== ============= ========= =============== ==============
Interface         Clock    Top's budget  Top takes Partition's     Left for the
                                                   delay           pin register
================= ======== ============= ========= =============== ==============
PHY read data     ck_mem   300 ps input  50 ps     350 ps input    458 ps
PHY write data    ck_mem   300 ps output 50 ps     350 ps output   458 ps
PHY command       ck_half  670 ps output 50 ps     720 ps output   896 ps
MC command, write ck_half  750 ps        50 ps     800 ps          816 ps
and read
================= ======== ============= ========= =============== ==============

The last column is the period, less the setup uncertainty (25 ps on ck_mem,
50 ps on ck_half) and the partition's delay. It holds the path between the
pin and its register, which is ample for a buffer and a flop.

The minimum input delays stay at zero, and the top carries the hold delay
of these inputs. At FF the partition's registers clock later than the
top's, because the feeds to the partition clock pins are long wires, whose
delay scales less between corners than the cells of the top's own trees.
On top-route-10 the top's port inputs therefore reached the partitions up
to 38.0 ps too early for hold at FF (``mc_wr_data`` into ``u_channel0``,
4,316 endpoints), and the pending-write read data 37.7 ps too early. At SS
every such input held with 25 ps or more.

Minimums lowered by that shortfall and 20 ps (-60 ps on the memory
controller's inputs, -50 ps on the PHY read data, 40 ps on the
pending-write read data) were tried and withdrawn. The partition could
not take the delay: its ECO's detailed route stalled with 1,224 delay
cells or 3,785 buffers (channel-eco-11), and built again from its clock
stage it took 8,678 hold buffers, mostly among the memory controller's
pins on the north edge, and its global route overflowed 40,494 times
(channel-route-8). The top takes the delay in its clock stage's hold
repair, before routing, where top-route-10 routed 6,101 such buffers with
no marker. The clock stage's stations and leaf buffers bring the
partitions' flops within 21 to 31 ps of the top's registers at FF
(top-cts-16). At global route the top's worst FF hold is then -22.8 ps
over 1,625 endpoints, 1,489 of them partition inputs (top-route-11), which
the top's timing ECO repairs.

The center-side ports are not limited by the specification. The partition
keeps 200 ps of a ck_mem cycle and 400 ps of a ck_half cycle for its pin
register and buffer. The rest goes to the top (608 ps on ck_mem, 1,216 ps on
ck_half), which carries the outer partitions' signals about 200 um over the
inner partition on M6 and M7, repeated in the 10 um channels, to a retiming
register at the center. That wire with its drivers is about 100 ps
(estimate).

One center-side input takes its maximum from the routed top instead. The
pending-write read data (``pw_rd_data``, ``pw_rd_valid``) is launched by
the read-data register beside the top's SRAM (``pw_store``), on a gated
branch of ck_mem, and crosses the inner partition to reach the outer ones.
On the routed top of top-route-3 it reached the partition pins at most
346 ps after the partition registers' mean clock arrival at SS
(``u_channel0``, the farthest; 188 to 241 ps for the others). The maximum
adds the specification's skew limit of 100 ps to that.

Its minimum is 0 ps, as for every other input that a top register
launches. The register's clock-to-output and the wire to the pin only add
to the arrival; what the top's launch clock leads the partition's
registers by at FF is the top's to carry, as for the other ports. On
top-route-10 the data, with the partition closed at an earlier minimum of
100 ps, reached the pins 37.7 ps earlier than that minimum allowed at FF,
and the partitions' flops trailed the top's registers by up to 58 ps at FF
on the routed top-route-12 (top-eco-3).

================= ======== =============== =============== ================
Input             Clock    Routed arrival  Partition's     Left for the pin
                           at SS (worst)   delay, max/min  register
================= ======== =============== =============== ================
``pw_rd_data``,   ck_mem   346 ps          450 / 0 ps      358 ps
``pw_rd_valid``
================= ======== =============== =============== ================

The shift mode gives these pins the same 0 ps minimum as its other inputs.

A scan output ends at the top's lockup latch beside the pin, so in the
functional mode it takes the top's own scan port budget of 300 ps.

SRAM placement
~~~~~~~~~~~~~~

=================== ============= ========== ===== ============
Macro               Size (um)     Area (um2) Count Total (um2)
=================== ============= ========== ===== ============
``fakeram_256x128`` 16.72 x 84.00 1,404.5    8     11,235.8
``fakeram7_256x34`` 8.93 x 42.00  375.1      4     1,500.2
``fakeram7_64x256`` 33.25 x 46.80 1,556.1    4     6,224.4
total                                        16    18,960.5
=================== ============= ========== ===== ============

Every signal pin of these macros is on M4 at the west edge, and their
obstructions stop at M4. The top can therefore route M5 to M7 across them. Mirrored
pairs face a shared pin channel, which holds the retiming registers of both
macros. A pin channel is as wide as its cells need at 52%, with a halo of
1.08 um on each side::

  channel width = (pins x 0.3645 um2 + 5 x inputs x 0.0729 um2) / (0.52 x macro height)
                  + 2 x 1.08 um

The first term is one retiming register, an SDFHx1 scan flop, on each signal
pin of both macros. The second is five BUFx2 hold buffers on each input,
because the fakeram needs 50 ps of hold at every corner. The taller macro of
the pair sets the height.

=============================== =========== ====== ========= ==============
Pair                            Signal pins Inputs Height    Width
=============================== =========== ====== ========= ==============
two 256x128                     534         278    84.0 um   8.9 um
a 256x34 and a 256x128          346         184    84.0 um   6.6 um
two 64x256                      1,042       530    46.8 um   25.7 um
=============================== =========== ====== ========= ==============

The park SRAMs stand in a row along the south side of the center slot,
grouped by channel in west-to-east order, with neighbours alternating
between MY and R0. The west half is placed as follows, and the east half
repeats the same sequence for channels 2 and 3:

=================== ======= =========== ============================ ==========
Macro               Channel Orientation Contents                     Pins face
=================== ======= =========== ============================ ==========
``fakeram_256x128`` 0       MY          raw data bits 255:128        east
``fakeram_256x128`` 0       R0          raw data bits 127:0          west
``fakeram7_256x34`` 0       MY          check symbols, beat flags    east
``fakeram_256x128`` 1       R0          raw data bits 255:128        west
``fakeram_256x128`` 1       MY          raw data bits 127:0          east
``fakeram7_256x34`` 1       R0          check symbols, beat flags    west
=================== ======= =========== ============================ ==========

The first two macros share a pin channel, the third and fourth share the
next, and the last two the third, so the middle pin channel holds registers
of channels 0 and 1. A 10 um band is kept free between each inner partition and
the first macro, where the partition's center-side pins and the repeated
signals of the outer partition come in. Each half of the row is 111.1 um
wide, which leaves 38.9 um at the middle of the south side for the spine:
``clock_root``, ``reset_sync``, ``cfg_regs``, ``scrub_sched`` and the
ck_half side of ``ras_out``, above the clock entry. The park SRAMs of
channel 0 lie at the west end. Channel 0's signals, which have already
crossed ``u_channel1``, land within 65 um of the slot's edge, and channel
1's within about 120 um. Above each 256x34, which is half as tall as the
row, the space holds the slot allocation logic of ``park_store``.

The four pending-write SRAMs stand along the north side, two pairs facing a
25.7 um pin channel each. Channels 0 (MY) and 1 (R0) take the west end and
channels 2 (MY) and 3 (R0) the east end. Between the rows there is a 31.2 um
horizontal gap (162.0 - 84.0 - 46.8).

The fakeram views are typical only, and sign-off derates the paths through
them by 10%. The retiming registers put the 240 ps access (derated) and the
wire to the partition in separate cycles. The fakeram hold of 50 ps applies
at the fast corner too. Each SRAM clock pin therefore leads its input
registers by at least 25 ps there, or the hold cells are counted as described
under Crossings.

Power
-----

Each partition has a grid on M1 to M5: the cell rails on M1 and M2,
horizontal stripes on M4 and vertical stripes on M5. The M5 stripes are the
partition's supply pins. The top's mesh is on M8 and M9, fed from the bump
positions on M9 that the sign-off configuration gives. Below the mesh the top
has straps on M6 and M7 over the whole block, and on M5 outside the
partitions. The M6 straps land on each partition's M5 pins, and the SRAMs'
M4 supply stripes are strapped to the top's M5. The top's M5 straps end at
the last cell rail of the strips above and below each partition, more than
1 um from its north and south edges, where the partition's signal pins
stand on M3 and M5. Straps that ended 0.1 um from those pins, some at a
pin's own x, left 155 shorts in the top's detailed route (top-route-6).
The grid's halo around the partitions is three rows deep (0.81 um), one
row less than the rows' cut around them, so that the last rail of each
strip keeps its via to M5. With a halo as deep as the cut, the south
strip's top VDD rail lay 0.03 um short of it and got no via beside any
partition. Fed only along the rail from the channels and bands beside
the partitions, it read 14.5% low (top-signoff-3, top-grid-2). The grid
script fails when any point of a rail lies more than two strap pitches
from a via to M5. The M5 stripe pitch starts at the platform's default of
5.4 um at both levels, and the pitches are set by the first static IR run.

The specification's static IR-drop limit of 3% is shared between the levels,
because their drops add. Sign-off measures it at the typical corner (0.70 V).

================== ============= ===============
Level              Share of 3%   Drop at 0.70 V
================== ============= ===============
partition          0.75%         5.25 mV
top                2.25%         15.75 mV
================== ============= ===============

The SRAMs are modeled with the specification's fixed powers. Their 48.6 mA
at 0.70 V is drawn from the center slot alone, and the mesh over the slot is
sized for it first.

=================== ============== ===== ============ =============
Macro               Power per SRAM Count Total power  Current
=================== ============== ===== ============ =============
256x128             2.5 mW         8     20.0 mW      28.6 mA
64x256              2.5 mW         4     10.0 mW      14.3 mA
256x34              1.0 mW         4     4.0 mW       5.7 mA
total                              16    34.0 mW      48.6 mA
=================== ============== ===== ============ =============

Power grid
----------

The top's grid carries the block's current from bumps on M9 down to the
partitions' M5 pins, the SRAMs' M4 pins and the rails of the top's own
cells. The grid is sized from the workload of top-signoff-1, which draws
183.6 mW, or 262 mA on each net at 0.70 V. The SRAMs' share in that run is
the specification's fixed power plus what their Liberty views give, so every
figure in this section is an estimate.

============== ======== ========= =================================== ==============
Load           Power    Current   Where                               Density
============== ======== ========= =================================== ==============
partitions     74.2 mW  105.9 mA  four of 107.6 x 154.4 um            1.6 uA/um2
SRAMs          89.0 mW  127.2 mA  center slot, 281.0 x 162.0 um       at most
top cells      20.4 mW  29.2 mA   center slot and port bands          3.4 uA/um2
total          183.6 mW 262.3 mA  die of 743.4 x 164.2 um             2.1 uA/um2
============== ======== ========= =================================== ==============

Budget
~~~~~~

The top's share of the static drop is 2.25%, or 15.75 mV. It is spent as
follows:

======================================== ======== ======== ==================
Part                                     Budget   Measured Measured with
======================================== ======== ======== ==================
partition pins and the V5 vias onto them 7.8 mV   7.8 mV   M6 and up ideal
M6, M7, V6 and V7                        3.0 mV   3.0 mV   M8 and up ideal
M8, M9, V8 and the spread from the bumps 3.5 mV   2.1 mV   the whole grid
margin                                   1.45 mV  2.85 mV
======================================== ======== ======== ==================

The measured column comes from the worst point of VSS on the routed layout
of top-route-3 with this grid, by making the named layers and vias ideal in
turn. The first part is not the top's metal. The analysis draws each
partition's current from its M5 pins where they cross the partition's
horizontal center line, so 26.5 mA per net runs along up to 2.7 um of each
0.12 um pin and through two-cut V5 vias before it reaches the top's M6. The
partition's own run holds its grid to 0.75% with ideal supplies at those
pins, so this part is counted in the top's figure alone. It is largest when
the center line falls midway between two M6 straps of a net, as it does on
top-route-3.

Mesh
~~~~

M8 and M9 carry nothing but power, so both take the widest strap that the
deck allows, 2 um (rules M8.W.5 and M9.W.5). Straps of the two nets
alternate 4 um apart, which leaves 2 um between them where the deck asks 1 um
of wide metal. Each net then has a strap every 8 um on each layer, 25% of
the layer, and a sheet resistance of 0.401 x 8 / 2 = 1.6 ohm/sq. The first
grid had 1.6 um straps every 50 um on M9 and every 25 um on M8, 12.5 and
6.3 ohm/sq. Below the mesh, M1, M2, M5 and M6 keep the platform's straps and
M7 has a 0.544 um strap of each net every 10.8 um.

Bumps
~~~~~

The bumps stand on a checkerboard of pitch P, VDD and VSS alternating along
every row and every column, so both nets have bumps close to every edge. A
bump of one net feeds an area of 2 P^2. Spreading from a pad of radius
r = 8 um into a sheet of R = 1.6 ohm/sq per net, out to a circle of the same
area around the bump, costs about::

  dV = I R / (2 pi) x (ln(a / r) - 1/2)
  I  = 2 P^2 x 3.4 uA/um2   (center slot)
  a  = P x sqrt(2 / pi)

A bump in an edge row feeds about half a plane, which doubles the figure
there.

======= ============ ========= =========
Pitch   Bump current Interior  Edge row
======= ============ ========= =========
36 um   8.8 mA       1.7 mV    3.5 mV
40 um   10.9 mA      2.4 mV    4.9 mV
44 um   13.2 mA      3.3 mV    6.6 mV
======= ============ ========= =========

The 3.5 mV share allows 36 um. This is a multiple of half the mesh period,
so every pad center lies midway between a VDD and a VSS strap on both
layers. A 16 um pad then covers two straps of its own net on each layer, at
2 um on one side of its center and 6 um on the other, and the other net's
straps are their mirror image. VDD and VSS are therefore symmetric about
every bump row and column. Each bump feeds the grid at the four crossings
of its own net's M9 and M8 straps under its pad, and sign-off takes those
four points as its sources.

The array is centered on the core, with as many rows and columns as fit
with every pad inside the core. On the 741.3 x 162.0 um core of the 4.5:1
floorplan that is 5 rows of 21 bumps, 53 for VDD and 52 for VSS, about
5 mA each on average and 8.8 mA in the slot by the estimate above. The
middle row runs 0.8 um from the partitions' center lines.

Via arrays
~~~~~~~~~~

The vias are sized from the current at their worst crossing, which lies
on the partitions' center lines, so that no via layer above M6 costs more
than about 0.5 mV. About ten M7 straps of each net cross a partition, with
a crossing on each side of the center line, so a V6 array carries about
26.5 / 20 = 1.3 mA. The currents below are the largest that the analysis of
top-route-3 found.

============== ============= ======== ======== ============== ======== ========
Via            Crossing (um) Pitch    Cuts     Resistance     Current  Drop
============== ============= ======== ======== ============== ======== ========
V8, M8 to M9   2.0 x 2.0     0.114    306      0.021 ohm      3.2 mA   0.07 mV
V7, M7 to M8   0.544 x 2.0   0.078    182      0.045 ohm      2.2 mA   0.10 mV
V6, M6 to M7   0.544 x 0.288 0.078    28       0.29 ohm       1.5 mA   0.43 mV
V5, M5 to M6   0.12 x 0.288  platform 2        5.9 ohm        0.75 mA  4.4 mV
============== ============= ======== ======== ============== ======== ========

V6 takes the closest pitch that the deck's 45 nm cut spacing allows. At the
0.34 by 0.08 um pitch of the first grid it held 6 cuts (1.37 ohm), which
would cost 2.0 mV at the same current. V8 keeps the 0.114 um pitch at which
the GDS holds every via of the database. The V5 vias land on the
partition's pins and keep the platform's rule.

Bump file
~~~~~~~~~

The bump positions are kept in one file, ``flow/lamprey_ecc/bumps.toml``.
Each of its lines is one bump, given by the four feed points of its pad.
The sign-off configuration includes the file as its power sources, and the
grid script lines its M8 and M9 straps up with the file's first VDD feed
point. The grid script also lays the array out again from the core that it
reads from the floorplan. It stops when the file holds other bumps, when a
line of the file is not a bump, or when a feed point misses the M9 straps of
its net. After a change of the floorplan you run the grid stage once with
``TOP_BUMPS_WRITE=1``, which writes the file from the new core, and commit
the file with the floorplan. ``TOP_PDN_IN``, ``TOP_PDN_OUT`` and
``TOP_BUMPS`` give the stage another input, output or bump file.

Results
~~~~~~~

Both layouts below had their grid removed and built again by the grid
script, and were analysed as sign-off does: the same layer and via
resistances, the instance powers of top-signoff-1, and the bumps' feed
points as the only sources.

================================== ============ ============ ============ ============
Layout                             First grid   First grid   This grid    This grid
                                   VDD          VSS          VDD          VSS
================================== ============ ============ ============ ============
top-route-3, 709.1 x 172.3 um      2.83%        4.82%        1.78%        1.84%
4.5:1 placement, 743.4 x 164.2 um  3.60%        4.69%        1.55%        1.61%
================================== ============ ============ ============ ============

Sign-off's own ir check, run on top-route-3 with this grid and the bump
file of that core, gave the same figures (VDD 1.78%, VSS 1.84%, both
passing). The first grid's worst point was the south edge of the slot, 33 um from the
nearest bump row, where VSS had no M8 strap within 21 um. With this grid
the worst point of both nets lies on a partition's center line, and on
top-route-3 the drop elsewhere stays under 1.05%. The 4.5:1 placement has no clock tree or
repair cells yet, and its powers are matched by instance name (170 of
183.6 mW, the partitions and SRAMs in full), so its figures are lower than
a routed layout will give.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (SDFH), swapped in after synthesis and
stitched by the project's scan scripts. Each level has 16 chains, and each
chain stays in one clock domain (ck_mem or ck_half in a partition, and ck_qtr
too in the top). The chains are shared among the domains in proportion to
their flip-flop counts, at least one each, and are balanced within a domain
to one flip-flop. The split is set from the first synthesis.

Chain k of the block enters at ``scan_in[k]``, passes chain k of
``u_channel0`` to ``u_channel3`` and then the top's own segment of chain k,
and leaves at ``scan_out[k]``. Each partition scan pin so keeps the
connection that synthesis made, and the equivalence of the two levels
holds at every partition input. A lockup latch in the top follows each
partition's ``scan_out``, because the levels' trees can differ by more than
a scan flop's clock-to-output in shift mode. It is open while its clock is
low and is clocked from the ck_mem feed of the partition ahead of it, which
reaches it before that partition's flops launch. The latches are in the
RTL, as the ``lockup_latch`` wrapper of the kit's DLLx1 cell, so the
synthesized netlist and the layout join the levels alike. Placement may
size them up. Each is named after the partition ahead of it and the
chain, for example ``lockup_u_channel1[5].u_lockup.u_latch`` behind bit 5
of ``u_channel1``'s ``scan_out``. No chain ends on the first stage of a
synchronizer, to keep that stage's output loaded by the second stage
alone.

The chains carry data only in shift mode, where one clock, ck_shift, reaches
every clock pin and every link is timed. With ``scan_en`` held at 0 in the
functional mode, a link carries nothing, and the functional constraints
treat the links as follows.

======================================= =====================================
Link                                    Functional constraint
======================================= =====================================
from a flop, or a scan port, of the     false path
capturing flop's own clock
from a flop of another clock            bound of one period of the capturing
                                        clock, hold kept
from the top into a partition's scan    bound of one ck_half period, hold
input, at the top                       kept
======================================= =====================================

The bounds keep every crossing bounded, as sign-off's constrained check
requires. In place and route the links of the first row also keep their
hold check, so that each stage's hold repair covers the chains. The ECO's
last step repairs hold under the shift constraints themselves, where the
banks between ck_mem and ck_half, whose functional hold is a multicycle,
get a same-edge check.

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper. Each
register bank wider than 32 bits that has a load enable is gated, with
``scan_en`` on the gate's test enable to keep the clock running in shift
mode. The crossing banks are gated like the rest, and their gate enable
includes the phase condition of the crossing rule.
