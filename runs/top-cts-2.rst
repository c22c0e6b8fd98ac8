top-cts-2: the builder's balancing off, and the clock gates
===========================================================

After top-cts-1 the tree builder ran with ``-delay_buffer_derate 0`` and
``-no_insertion_delay``, the partitions still on their clock nets. The tree
then had no delay buffers, and the clock gates' branches were left far
behind the free registers::

  ck_mem  slow registers  insertion  965.9 ps, earliest   96.5, latest 1514.7, skew 1418.1 ps
  ck_mem  slow partition flops from  893.7 to  923.1 ps

The latest registers were ``u_park_store0.row_word[*]``. Their clock path,
from ``report_checks -format full_clock_expanded`` at the slow corner::

     6   10.6   24.5   29.9 1201.1 ^ clkbuf_leaf_78_mem_clock/Y (BUFx8_ASAP7_75t_L)
     4   76.7 1084.4  484.7 1685.8 ^ u_park_store0.u_row_word_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2    3.4   58.8  115.3 1801.1 ^ clkbuf_0_u_park_store0.row_word_clock/Y (BUFx24_ASAP7_75t_L)

The same report showed the builder buffering the short nets of the divider
and the matched delay (two BUFx24 levels each, about 50 ps apiece), and the
partitions reached at the end of the register tree, 450 to 550 ps after
the root.

Cause
-----

Placement leaves each ICGx1 of the clock gate wrapper near its enable logic.
The gated tree's first buffer stands at the center of the 288 registers,
so the x1 gate drove 77 fF of wire with 1 ns of slew. The earliest
registers were the divider's two flops on ``root_clock``, which belong at
the root.

Change
------

``cts.tcl`` now

* swaps every clock gate to ICGx4 and moves it to the center of its
  registers before the tree is built,
* builds trees only on the three root nets and the gated nets
  (``-clk_nets``),
* takes the partition clock pins off the tree and feeds them from the root
  through one shared BUFx24 and a BUFx24 every 60 um (the first feeds hung
  on the AO22x2 root mux directly and came 200 ps late),
* delays early registers by leaf net, leaving the divider's flops alone,
  then delays whole register trees at their roots or pads partition pins
  until all of them meet (top-cts-3).

======================= ============= =============
Figure, slow corner     top-cts-1     top-cts-2
======================= ============= =============
ck_mem insertion        1,336 ps      966 ps
ck_mem skew             512 ps        1,418 ps
worst clock gate slew   (not read)    1,084 ps
======================= ============= =============

The run was stopped before repair, so it gave no database, slack or
picture.
