top-grid-2: the south strip's top VDD rail without vias
=======================================================

top-signoff-3 read VDD 14.5% on the routed top before its ECO, every pin
under 0.69 V in the 3 um strip between the core's south edge and the
partitions. The layout (a copy of that run's ``final.odb``) was read for
the supply wires and vias in the strips, and its grid was then built again
with the old and the new ``flow/lamprey_ecc/pdn.tcl``, after removing the
supply nets' special wires and pins. On each result,
``signoff run signoff/lamprey_ecc.toml --only ir -j 4`` was run with the
workload's instance powers (185.4 mW) and the bump file's 212 VDD and 208 VSS
feed points.

Cause
-----

The strip beside each partition holds seven rows, from y = 1.08 to 2.97 um,
with VDD rails at 1.35, 1.89, 2.43 and 2.97 um and VSS rails at 1.08, 1.62,
2.16 and 2.70 um. The partitions stand at y = 4.08 um, and the floorplan
cuts the rows 1.08 um short of them. The grid's halo around the partitions
was 1.08 um as well, so its edge lay at 3.00 um, 0.03 um above the top VDD
rail. pdngen put no via stack on that rail beside any partition, and its
trim step ended the VDD straps at the via below (2.453 um). The top VSS
rail lies 0.30 um below the halo's edge and kept its vias.

=========== ============================= ===============================
VDD rail    Vias to M5 beside a partition Lowest pin on it, top-signoff-3
=========== ============================= ===============================
1.35 um     20                            0.6947 V
1.89 um     20                            0.6930 V
2.43 um     20                            0.6950 V
2.97 um     0                             0.5983 V (hold15855)
=========== ============================= ===============================

The 2.97 um rail had 5 vias along each of its two pieces, west and east of
the SRAMs, in the end band, the channel and beside the SRAMs. All 1,890 pins under 0.69 V stand
on it, with 3,573 pins in all. Along it the voltage falls from the channels
toward the middle of each partition: 0.598 V under u_channel0, 0.615 V
under u_channel1, 0.632 V under u_channel2 and 0.609 V under u_channel3.
The north strip is fed: its lowest rail lies 1.32 um above the
partitions, 0.24 um beyond the halo's edge, every rail of both nets has its
20 vias beside each partition, and its lowest VDD pin reads 0.6932 V.

Fix
---

The halo is now three rows (0.81 um), one row less than the rows' cut, so
the last rail of each strip lies at least a row outside it. The grid
script now also fails when any point of a rail lies more than two strap
pitches (10.8 um) from a via to M5. With the old halo (a scratch copy of
the script) it stops::

  Error: pdn_new_halo108.tcl, 271 pdn: 2 VDD rails have points over 10.8 um from a via to M5:
    y 2.970 um from x 503.496 to 742.770 um (56.7 um), y 2.970 um from x 1.080 to 240.300 um (56.7 um)

With the new one, on the top's floorplan::

  pdn: every VDD rail lies within 10.8 um of a via to M5 (2924 rails, worst 5.286 um)
  pdn: every VSS rail lies within 10.8 um of a via to M5 (2925 rails, worst 5.322 um)

The new grid differs from the old one by 80 VDD via stacks from M2 to M5
on the 2.97 um rail, 20 beside each partition, and by the 80 VDD straps
that reach them, now ending at 2.993 um instead of 2.453 um. pdngen also
moved the topmost M6 strap of each net, over the north strip, down by
0.128 um, with the ends of the M7 straps on it. Nothing else changed.

From the runs' reports::

  old grid  fail drop/VDD: 14.525 % (at most 2.25), 102 mV at hold15855 (56.565, 2.97)
            pass drop/VSS: 1.6443 % (at most 2.25), 11.5 mV at u_channel3 (685.05, 81.3)
  new grid  pass drop/VDD: 1.5907 % (at most 2.25), 11.1 mV at u_channel1 (176.568, 81.3)
            pass drop/VSS: 1.6443 % (at most 2.25), 11.5 mV at u_channel3 (685.05, 81.3)
            fail pending/*: nothing fails under the pending row lamprey_ecc:ir: remove the row

================ ============== ============== ===================================
Rail             Old grid       New grid       Worst point, new grid
================ ============== ============== ===================================
VDD              14.52%         1.59%          u_channel1 pin, 176.6 / 81.3 um
VSS              1.64%          1.64%          u_channel3 pin, 685.1 / 81.3 um
================ ============== ============== ===================================

The old grid, built again, gave exactly the special wires of the routed
layout, and with top-signoff-3's instance powers its figures. The new
grid's run read 1.6 uW less power in all. With the new grid the 2.97 um
rail's lowest pin reads 0.6967 V, and the worst VDD point is on a
partition's center line, where the analysis draws each partition's
current from its M5 pins, as on top-grid-1. The pending row stays until a
rebuilt top passes, since the routed top still has the old grid.

Risk to the detailed route
--------------------------

No new shape comes within 0.5 um of a partition pin on a layer that it
uses. The closest are the new via stacks, 1.087 um below the south pins
(4.08 um), against 1.627 um for the VDD straps before and 1.357 um for the
VSS straps, which did not move. 35 M5 pins and 35 M3 pins stand at the x
of a new stack. The new stubs and stacks take a little more M3 to M5 in
the south strip, where the ECO's route did not converge (top-eco-2). The
top has not been routed with this grid, and no DRC was run on it.

Logs: ``build/scratch/`` (grid scripts and logs), ``build/signoff_ir_base``
and ``build/signoff_ir_081`` (sign-off reports), not committed.
