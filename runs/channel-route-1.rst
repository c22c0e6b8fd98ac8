channel-route-1: first routing, stopped in detailed route
=========================================================

``route.tcl`` ran on the database of channel-cts-3, with the platform's
flat capacity adjustment of 0.25 on M2 to M5. Global routing finished with
no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              372078        187233           50.32%             0 /  0 /  0
  M3              575245        362323           62.99%             0 /  0 /  0
  M4              439686        164907           37.51%             0 /  0 /  0
  M5              424361        165736           39.06%             0 /  0 /  0

Repair at global route gave, from ``reports/route.txt``::

  after repair at global route
    slow setup worst slack -58.1 ps, tns -158.4 ps
    slow hold  worst slack 2.5 ps, tns 0.0 ps
    fast hold  worst slack -10.4 ps, tns -42.4 ps

The detailed router's first pass took 33 minutes on four threads and
ended with 24,980 markers, most of them on M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Short                0   2612    148   1197     38    414     22     92
  eolKeepOut           0   5853      0   1529      0   1081      0     48
  Metal Spacing        1    611      0   1715      0    315      0    115

The second pass took 40 minutes and left 4,264. The run was then ended by
a termination signal from outside the flow, during the third pass, and left
no database.

Cause and change
----------------

M2 carries the pin access of every cell and, at 50% global demand, held
about half of the first markers, while M4 and M5 were under 40% used. The
next run derates M2 to 0.5 and M3 to 0.35 and keeps 0.2 on M4 and M5, so
that global routing moves more of the long wiring up before the detailed
router starts.

================================ ==================
Figure                           channel-route-1
================================ ==================
global route overflow            0
markers after pass 0 / pass 1    24,980 / 4,264
slow setup WNS at global route   -58.1 ps
fast hold WNS at global route    -10.4 ps
================================ ==================

Nothing after detailed routing was run: no extraction, fill or GDS. The
picture is of the clock tree database that the run started from.

.. image:: channel-cts-3.png
