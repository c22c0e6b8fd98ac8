top-place-4: the top's logic kept in the center slot
====================================================

``make top-place`` on the frozen RTL with the ``div_sync`` register
(``rtl/top/clock_root.sv``), against the routed partition's abstract
(channel-route-3), on 8 threads.

Diagnosis
---------

Global routing on the clock tree database of top-cts-3 overflowed 51,309
times, all but three of them horizontal, and all over the inner partitions
``u_channel1`` (x 120 to 220 um) and ``u_channel2`` (x 480 to 600 um)::

  M2   6290    M4   19641    M6   25373    (total overflow by layer)

The partitions' abstracts block M1 to M5, so M6 is the only horizontal
layer over a partition. The outer partitions' 978 center-side pins each
(configuration, park, pending-write, RAS and scrub ports on their M4 edge,
about six a micron) cross the inner partitions on M6. On top of that, 15,740
of the top's 38,153 cells stood outside the slot: besides the 6,794 port
buffers, the placer had pulled about 8,000 cells of the pending-write and
park stores, the configuration registers and the scrubber towards the outer
partitions' pins, into the port bands over the inner partitions and into
the channels between the partitions. Their nets crossed the inner
partitions too.

Changes
-------

* ``place.tcl``: the port buffers of ports outside the slot are placed
  beside their ports, spread over their band's rows, and fixed while the
  rest is placed globally behind hard blockages over everything west and
  east of the slot. The blockages are removed before legalization, so later
  stages can still put buffers there. The clock root's fence is lifted
  during global placement, with its cells fixed in it, because the placer
  counted the blockages into the fence and diverged (GPL-0304); it is
  restored afterwards.
* ``floorplan.tcl``: the port bands have room for two hold buffers behind
  each input as well as the port buffers (south 3.24 um, north 4.86 um, from
  2.43 and 3.24 um). The die grows from 713.0 x 169.8 um to 709.2 x 172.3 um.
* ``route.tcl``: no capacity is held back on M6 and M7. On top-cts-3's
  database that alone took M6 from 25,373 overflows to 7,434.

Figures
-------

From ``build/lamprey_ecc/place.rpt``::

  placed cells           34491 (and 13161 taps)
  cells in slot          26197
  slot utilization        52.6 %
  setup WNS ck_mem       -38.7 ps
  setup WNS ck_half      -69.6 ps
  setup WNS ck_qtr       252.6 ps

Setup at placement is worse than top-place-3
(ck_half -69.6 ps against +294.7 ps), because the stores that served the
outer partitions now sit in the slot, about 115 um further from their
pins; the clock tree stage's repair is left to recover it.

.. image:: top-place-4.png
