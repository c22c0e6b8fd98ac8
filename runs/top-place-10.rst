top-place-10: the top placed on the current RTL
===============================================

``make top-place`` (4 threads) inside CI's run ci-a810c26, at commit
a810c26, on the partition's placed abstract of the same commit. The RTL
is the current one, with every park-store and sideband mend (the last,
commit d1861de, came after top-place-9's commit dc0910c). From
``place.rpt`` in CI's build folder::

  placed cells           38275 (and 12920 taps)
  cells in slot          30279
  slot utilization        53.0 %
  setup WNS ck_mem      -265.8 ps
  setup WNS ck_half      301.8 ps
  setup WNS ck_qtr       266.8 ps

Against top-place-9 the placement has 166 more cells (38,109) and the
same slot utilization. As there, the ck_mem figure is the half-cycle path
from each of ``u_channel3``'s lockup latches to its ``scan_out`` port,
which exists only until the scan stitch threads the top's chain segment
there.
