ci-db3ce56: both levels placed by CI on the frozen RTL
======================================================

``.ci/run`` ran on a clean clone of commit db3ce56 with an empty HOME and
passed in 23 minutes 25 seconds (``ci: every check passed``). The function
checks now include coverage. Both levels were rebuilt from synthesis
through placement on the frozen RTL.

Partition::

  cell area 8384.0 um2 with scan flops, utilization 52.0%
  placed cells 53622 (and 2372 taps)
  cell area 8666.6 um2, core 16123.4 um2, utilization 53.8%
    worst slack 20.1 ps, tns 0.0 ps
    ck_mem worst slack 20.1 ps
    ck_half worst slack 157.8 ps

Top::

  placed cells           35536 (and 13014 taps)
  cells in slot          25097
  slot utilization        51.8 %
  setup WNS ck_mem       -24.3 ps
  setup WNS ck_half      294.7 ps
  setup WNS ck_qtr       171.3 ps

The top's placement times the partition through a view written from the
partition's placed database, with ideal clocks, so these are estimates.
