top-place-9: the top placed on the RTL with the park-slot and reset mends
========================================================================

``make top-place`` (4 threads) at commit dc0910c, on the partition's
placed abstract of the same commit, beside the partition's routing stage.
From ``place.rpt``::

  placed cells           38109 (and 12920 taps)
  cells in slot          30092
  slot utilization        53.0 %
  setup WNS ck_mem      -267.3 ps
  setup WNS ck_half      137.0 ps
  setup WNS ck_qtr       290.4 ps

The RTL's mends of the sideband's dropped counts and of the park slots
and dumps across the resets add 1,547 placed cells to top-place-6 (36,562),
and the slot's utilization rises from 52.7% to 53.0%. The ck_mem figure
is the half-cycle path from each of ``u_channel3``'s lockup latches to its
``scan_out`` port, which exists only until the scan stitch threads the
top's chain segment there (top-stitch-2, -271.7 ps at the same point).
No later stage of the top has run on this RTL.
