channel-place-3: partition placed with 16 pending-write entries
===============================================================

The partition was taken from synthesis through placement with
``make channel-place`` after two changes: the die height went from 130 um to
162 um, the height at which the block's strip comes out at 4.5:1 with the
synthesized areas, and ``PENDING_ENTRIES`` went from 32 to 16 (see the size
record).

The floorplan report::

  core 100.602 x 159.840 um, die 102.762 x 162.000 um
  cell area 8361.5 um2 with scan flops, utilization 52.0%
  north pins 1080
  south pins 651
  east pins 977

The placement report::

  placed cells 53413 (and 2372 taps)
  cell area 8647.6 um2, core 16080.2 um2, utilization 53.8%
  setup at the slow corner
    worst slack 27.7 ps, tns 0.0 ps
    ck_mem worst slack 27.7 ps
    ck_half worst slack 113.6 ps

Timing is with ideal clocks and placement-estimated wires, so it is an
estimate. The worst ck_half path runs from the SRAM request stream's
``row_captured`` flags (ck_mem) through the issue scheduler's select into the
PHY command address, ten logic levels. The worst ck_mem paths end at the
east-edge ``park_data`` pin registers.

======================= =================== ===================
Figure                  channel-place-2     channel-place-3
======================= =================== ===================
die                     106.2 x 162.0 um    102.8 x 162.0 um
placed cells            55,163              53,413
utilization             53.7%               53.8%
ck_mem WNS (slow)       +27.9 ps            +27.7 ps
ck_half WNS (slow)      +118.5 ps           +113.6 ps
======================= =================== ===================

The clock tree, hold and routing were not run in this record.

.. image:: channel-place-3.png
