channel-route-8: the partition from its clock stage with the new minimum input delays, stopped at global route
================================================================================================================

``make -o build/lamprey_channel/stitched.odb channel-views`` with the
partition's inputs from the top's ports at minimum delays of -60 ps (memory
controller), -50 ps (PHY read data) and 40 ps (pending-write read data),
6 threads, on channel-route-7's stitched database. This is what a clean
``make`` builds with those constraints from the clock stage on.

From ``logs/cts.log`` and ``logs/route.log``::

  before the hold repair: hold -109.4 ps slow, -108.4 ps fast
  hold repair: 8,678 buffers; hold +13.9 ps slow, +8.4 ps fast;
               setup +4.0 ps slow; 64,327 placed cells (60,193 on
               channel-route-7 with the earlier minimums)
  global route: overflow 40,494 (M2 8,322, M3 20,019, M4 6,658,
                M5 5,495) after 50 extra iterations; 29.6 minutes
                channel-route-7: no overflow

Of the 8,678 buffers, 5,001 stand in the 14 um next to the north edge,
among the memory controller's more than 1,000 pins and their pin
registers, and 2,428 in the 20 um next to the south edge, by the PHY's
pins. The rows there were already the partition's most crowded. The run
was stopped after global route, since no detailed route starts from such
an overflow. The partition's final database and views are still those of
channel-signoff-10; the build folder's clock-stage and ECO databases are
those of this run and of channel-eco-11.

The minimums were withdrawn (constraints/lamprey_channel.func.sdc is back
at 0, 0 and 100 ps). The top carries the delay in its clock stage's hold
repair (the design plan's Port budgets).
