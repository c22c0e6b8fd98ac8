channel-route-2: heavier derating of M2 and M3
==============================================

The RTL of the command path changed after channel-route-1, so the partition
was taken again from synthesis (53,216 placed cells on the 102.5 x 162 um
die, 60,669 cells after the clock tree and hold repair). ``route.tcl``
carried the change that channel-route-1 called for: capacity adjustments of
0.5 on M2, 0.35 on M3 and 0.2 on M4 and M5.

Global routing ran 50 extra iterations twice, the second time with the
non-default rules of some clock nets dropped, and stopped the stage::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              244584        159820           65.34%             9 /  1 / 151
  M3              478710        350000           73.11%             1 / 11 / 138
  M4              441622        201485           45.62%            21 /  0 / 692
  M5              426903        192593           45.11%             1 /  6 / 134
  [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

``reports/congestion.rpt`` puts the overflow in a column at x = 97 to 99 um,
just inside the east edge, on horizontal layers. The nets there are the
``pw_rd_data`` inputs, their port buffers and their hold buffers, which meet
the center-side pins that leave on M4. With M2 derated to half, the
horizontal wiring of that column moved to M4, which the pins already crowd.
The total demand, 903,898 against 880,199 with the stock adjustment, shows
that the detours cost more than they saved.

Change
------

The stock adjustment of 0.25 on M2 to M5 is back in ``route.tcl``, as in
channel-route-1, where global routing ended with no overflow. The long
detailed routing that it gave is accepted.

============================ ================ ================
Figure                       channel-route-1  channel-route-2
============================ ================ ================
adjustment M2 / M3 / M4-M5   0.25 / 0.25      0.5 / 0.35 / 0.2
global route demand          880,199          903,898
overflow                     0                1,115
============================ ================ ================

No detailed routing was done in this run. The picture is the clock tree
database that it started from.

.. image:: channel-route-2.png
