top-stitch-1: the top's flops in the partitions' chains
=======================================================

``scan_stitch.tcl`` threads the top's own scan flops into the 16 chains that
run from ``scan_in[i]`` through ``u_channel0`` to ``u_channel3`` and out at
``scan_out[i]``. It ran on the top placed against the partition of 15:00
(103.0 x 162 um), with early partition views written from the partition's
clock tree database. Each chain takes flops of the functional domain of the
partition chain of its index (``chains.txt`` of the partition), in three
segments by location: west of the center slot before ``u_channel0``, in the
slot between ``u_channel1`` and ``u_channel2``, and east of it after
``u_channel3``. The ck_qtr flops ride on the ck_half chains. In shift mode
every root mux passes ck_shift, so every chain is on one clock there.

From ``logs/scan_stitch.log``::

  scan_stitch: ck_half has 2480 scan flops
  scan_stitch: ck_mem has 5302 scan flops
  scan_stitch: ck_qtr has 434 scan flops
  scan_stitch: chain  2 ck_mem   757 top flops (west 479, slot 278, east 0)
  scan_stitch: chain 15 ck_mem   758 top flops (west 0, slot 333, east 425)

The walk of every chain from its pins through the four partitions found the
planned flops in order. The first run stopped at that check, on chain 0,
which walked all 323 of its top flops and the four partitions but did not
reach ``scan_out[0]``. The walk now follows plain buffers on the links, as
placement may put there, and every chain then reached its port.

Cause and change
----------------

The first clock tree (top-cts-3, before repair) showed hold of -564 ps at
the slow corner on ``u_channel2/scan_in[11]``, in the functional mode too,
since the partition's view carries its scan arcs unconditionally. The
divider's two flops (``u_clock_root.half_level``, ``qtr_level``) sit on the
root net before every tree. They are about 900 ps ahead of the flops that
follow them in a chain at the slow corner, and in shift mode as well, where
the same trees carry ck_shift. Each link out of them would need that much
hold delay, so they are left out of the chains, each with its SI on its
own QN.

============================ ============= =============
Figure                       first run     this run
============================ ============= =============
top flops in chains          8,218         8,216
chains walked to scan_out    none          16
============================ ============= =============

The three synchronizer first stages stand inside their segments.

Not checked here: the shift simulation through every chain, and hold in the
shift mode's own constraints.

.. image:: top-stitch-1.png
