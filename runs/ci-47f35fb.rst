ci-47f35fb: both levels placed by CI with the top's logic kept in the slot
==========================================================================

``.ci/run`` ran on a clean clone of commit 47f35fb with an empty HOME and
passed in about 22 minutes (``ci: every check passed``): the function
checks with coverage and mutants at both levels on the RTL with the
``div_sync`` register, both levels from synthesis through placement with
the flow checks, signoff's early runs and the floorplan check.

Partition (unchanged RTL and flow)::

  placed cells 53622 (and 2372 taps)
  cell area 8666.6 um2, core 16123.4 um2, utilization 53.8%
    worst slack 20.1 ps, tns 0.0 ps

Top, on 4 threads::

  placed cells           34559 (and 13161 taps)
  cells in slot          26352
  slot utilization        52.6 %
  setup WNS ck_mem         1.8 ps
  setup WNS ck_half      296.5 ps
  setup WNS ck_qtr       288.7 ps

The same commit placed on 8 threads (top-place-4, which the back end
continues from) gave ck_mem -38.7 ps and ck_half -69.6 ps: the global
placer's result depends on the thread count, so CI's 4-thread figures and
the back end's 8-thread ones are two different placements of one design.
Both time the partition through a view of its placed database with ideal
clocks, so these are estimates.
