top-cts-1: the tree builder's own latency balancing
===================================================

The first clock tree of the top ran ``clock_tree_synthesis`` with the
partition's settings (BUFx4 to BUFx12, clusters of 16 within 20 um, long
root wires repaired) on the stitched placement. The partitions were left on
their clock nets as sinks with the views' insertion delay. The views were
early ones, written from the partition's clock tree database with placement
parasitics (``min_clock_tree_path`` and ``max_clock_tree_path`` of 250 and
300 ps on ``ck_mem`` at the slow corner). The SRAM clock pins were taken off
before the tree and hung on the register tree after it.

The tree builder split every root net into a tree for "macros" (the four
partitions and every clock gate) and one for registers, then balanced them::

  [INFO CTS-0011]  Clock net "mem_clock" for macros has 20 sinks.
  [INFO CTS-0011]  Clock net "mem_clock_regs" for registers has 942 sinks.
  [INFO CTS-0033] Balancing latency for clock ck_half
  [INFO CTS-0036]  inserted 55 delay buffers
  [INFO CTS-0033] Balancing latency for clock ck_mem
  [INFO CTS-0036]  inserted 171 delay buffers

From ``reports/cts.txt``::

  ck_mem  slow registers  insertion 1336.2 ps, earliest 1034.3, latest 1546.8, skew 512.5 ps
  ck_mem  slow partition flops from  882.1 to 1004.4 ps
  ck_half slow registers  insertion 1771.6 ps, earliest 1720.5, latest 1852.3, skew 131.8 ps

Cause
-----

The builder also split ``u_clock_root.root_clock``, which clocks the divider
and feeds the matched delay, and balanced the divider's two flops against
the whole ck_mem tree behind the matched delay. That put the divider, and so
the start of the ck_half and ck_qtr trees, behind 1.3 ns of ck_mem latency.
The clock gates' branches were balanced against the free registers with
delay buffers by the hundred, which still left 512 ps of skew.

Change
------

``cts.tcl`` turns the builder's balancing off (``-delay_buffer_derate 0``)
and balances the trees itself, from measured arrivals (top-cts-2).

======================= ============= =============
Figure, slow corner     top-cts-1     target
======================= ============= =============
ck_mem insertion        1,336 ps      590 ps
ck_mem skew             512 ps        100 ps
ck_half insertion       1,772 ps      710 ps
======================= ============= =============

The run was stopped before repair, so it gave no database, slack or
picture.
