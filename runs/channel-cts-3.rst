channel-cts-3: scan_en buffer tree
==================================

The clock trees were built again on the placement with 16 pending-write
entries (channel-place-3, 102.8 x 162 um, 53,413 placed cells), with the
chains reordered by leaf as in channel-cts-2. The first global route on that
database stalled::

  [WARNING GRT-0281] Net scan_en_buffered6338 has a large fanout of 13757 terminals.
  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 12/50

Each extra iteration took about 40 s, and the run was stopped there, about
eight minutes into global routing.

Cause
-----

Placement buffers the ports with ``buffer_ports`` and gives ``scan_en`` its
port buffer by name, but every later repair ran with ``scan_en`` under case
analysis, and ``repair_design`` leaves a constant net alone. The one BUFx4
at the port therefore drove all 13,757 SE pins of the flops and clock gates.
Apart from its slew, which no mode times, the net is a single route of
13,757 terminals, and the global router had to fit it in one piece.

Fix
---

``cts.tcl`` frees ``scan_en`` and ``test_mode`` before its repairs, as it
did already for hold along the chains, and now runs ``repair_design``
there::

  [INFO RSZ-0038] Inserted 208 buffers in 2 nets.

Global routing then finished with no overflow after 11 extra iterations,
in 1 min 37 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              372078        187233           50.32%             0 /  0 /  0
  M3              575245        362323           62.99%             0 /  0 /  0
  M4              439686        164907           37.51%             0 /  0 /  0
  M5              424361        165736           39.06%             0 /  0 /  0

========================== ================== ==================
Figure                     before the fix     after the fix
========================== ================== ==================
scan_en buffers            1                  209
global route               stopped at 8 min   1 min 37 s, no overflow
placed cells after CTS     60,621             60,829
slow setup WNS after CTS   -56.0 ps           -56.2 ps
fast hold WNS after CTS    -9.3 ps            -8.4 ps
========================== ================== ==================

The trees of the second run (``reports/cts.txt``)::

  ck_mem  slow insertion  315.7 ps, earliest  295.6, latest  331.1, skew  35.4 ps
  ck_mem  fast insertion  188.3 ps, earliest  176.2, latest  200.2, skew  24.0 ps
  ck_half slow insertion  313.2 ps, earliest  296.4, latest  334.0, skew  37.6 ps
  ck_half fast insertion  187.8 ps, earliest  176.1, latest  203.5, skew  27.4 ps
  ck_mem  slow port registers within  16.5 ps of the mean
  ck_half slow port registers within  15.7 ps of the mean

The setup miss is ``pw_rd_valid`` at the enable of
``u_pending_port.u_read_gate``, as in channel-cts-2. Hold repair left
-16.1 ps in all at the fast corner, -8.4 ps at worst.

.. image:: channel-cts-3.png
