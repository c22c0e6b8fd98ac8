channel-place-6: the partition on the 4.5:1 outline
===================================================

``make channel-route`` from synthesis on the RTL of commit 014f7fc, with
the partition height solved for the 4.5:1 strip and the functional mode's
scan inputs declared false. Placement on 6 threads, the back end on 8.

From ``floorplan.txt``, ``place.txt`` and ``cts.txt``::

  floorplan: top cells 4712.1 um2 with scan flops, SRAMs 18960.5 um2
  floorplan: partition 107.730 x 154.440 um, strip 742.9 x 164.7 um (4.51:1)
  cell area 8359.3 um2 with scan flops, utilization 52.0%
  placed cells 53478 (and 2260 taps), utilization 53.8%
  setup at the slow corner: worst slack 21.5 ps (ck_mem), ck_half 148.3 ps

The clock trees now use SLVT buffers::

  ck_mem  slow insertion  286.2 ps, skew 33.4 ps, 5756 registers (channel-route-3, LVT: 295.8 ps)
  ck_half slow insertion  292.6 ps, skew 34.6 ps, 7935 registers (320.2 ps)
  after repair: slow setup -24.7 ps, fast hold -0.5 ps, 59,773 placed cells

The gain is 10 to 28 ps, less than the 40 ps that the plan's budget took
for it.

.. image:: channel-place-6.png
