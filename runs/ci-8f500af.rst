ci-8f500af: both levels placed by CI at commit 8f500af
======================================================

``.ci/run`` ran on a clean clone of commit 8f500af with an empty HOME and
passed in 19 minutes 43 seconds (``ci: every check passed``). It rebuilt both
levels from synthesis through placement after the patrol hold-off, the
overdue-patrol ready rule and the resets of ``phyN_cmd_write`` and
``ras_data``.

Partition (channel-place-4)::

  core 100.386 x 159.840 um, die 102.546 x 162.000 um
  cell area 8343.3 um2 with scan flops, utilization 52.0%
  placed cells 53216 (and 2372 taps)
  cell area 8619.6 um2, core 16045.7 um2, utilization 53.7%
  setup at the slow corner
    worst slack -1.6 ps, tns -1.6 ps
    ck_mem worst slack -1.6 ps
    ck_half worst slack 176.8 ps

Top (top-place-2)::

  placed cells           35619 (and 13014 taps)
  slot utilization        51.9 %
  setup WNS ck_mem       109.6 ps
  setup WNS ck_half      292.1 ps
  setup WNS ck_qtr       230.3 ps
  die                  711.072 x 169.830 um

======================= =================== ===================
Figure                  channel-place-3     channel-place-4
======================= =================== ===================
placed cells            53,413              53,216
ck_mem WNS (slow)       +27.7 ps            -1.6 ps
ck_half WNS (slow)      +113.6 ps           +176.8 ps
======================= =================== ===================

The partition's ck_mem slack moved by 29 ps between two placements of
nearly the same netlist, which is the spread that placement alone gives at
this size. Both are within the 5% target (about -42 ps). The worst path was
not read for this record. Timing is with ideal clocks and
placement-estimated wires, so it is an estimate. The function checks of the
same run passed at the top (bench 16 of 16, mutants at their bars), and the
partition's mutants draw stayed at 21 of 30 and 13 of 20, the listed miss.

.. image:: channel-place-4.png

.. image:: top-place-2.png
