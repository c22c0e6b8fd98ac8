top-grid-1: the new M8/M9 mesh on the routed top
================================================

The grid of the plan's "Power grid" section (2 um M8 and M9 straps every
8 um per net, a 36 um checkerboard of VDD and VSS bumps, feed points where
each bump's pad covers its own net's strap crossings, M6 to M7 cuts at a
0.078 um pitch) was judged before any layout was built with it: the power
grid of top-route-3's routed database was stripped and built again with
``flow/lamprey_ecc/pdn.tcl``, with the bump file written for that core,
and ``signoff run signoff/lamprey_ecc.toml --only ir`` was run on it. The
sign-off configuration took its sources from the bump file (200 points a
net on that core).

From the run's report::

  drop/VDD  1.7773 % (at most 2.25), 12.4 mV at u_channel3 (652.854, 85.32)
  drop/VSS  1.8434 % (at most 2.25), 12.9 mV at u_channel0 (56.028, 85.32)

================= ========================= =========================
Rail              top-signoff-1, old grid   top-grid-1, new grid
================= ========================= =========================
VDD               2.84%                     1.78%
VSS               4.82% (south edge)        1.84%
================= ========================= =========================

The worst drop now lies inside the partitions' footprints, where each
partition's whole current is drawn from its M5 supply pins through the
two-cut vias onto them; about 1.1% of the 2.25% is taken there. The same
analysis on the 4.5:1 placement (top-place-5) read about 1.6% on both
rails, an estimate from placement without a clock tree. No DRC run has
been made on the new grid: its M8 and M9 straps stand at the deck's
2.0 um maximum width, and the M6 to M7 cuts 46 nm apart against the rule's 45 nm minimum.
