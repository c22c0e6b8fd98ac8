channel-eco-11: the partition's ECO for the new minimum input delays, stopped in its detailed route
=====================================================================================================

The partition's inputs from the top's ports now have negative minimum
delays (-60 ps on the memory controller's inputs, -50 ps on the PHY read
data, 40 ps on the pending-write read data; the design plan's Port
budgets), so that the partition carries their hold delay. The timing ECO
was run on channel-route-7's routed database with ``make -o`` on the clock
stage and the route, 6 threads, to add that delay without routing the
partition again. Both attempts were stopped in the shift step's detailed
route, where the three steps' cells are routed together.

Hold step (fast corner with slow setup in view), from
``reports/eco_hold.txt`` and the logs::

  before: hold -45.1 ps, tns -27,231.9 ps (851 endpoints; -49.8 ps with
          the PHY read data at -60 ps)
  delay cells (HB1-4xp67 freed):  1,224 cells, hold +0.9 ps before the route
  buffers only:                   3,785 buffers, hold +2.2 ps before the route
  shift step, both attempts:      916 buffers on 518 shift-hold endpoints

With the PHY read data at -60 ps, seven capture registers of ``u_rd_path``
kept -0.2 to -2.2 ps, where the input buffer drives a long wire to its
flop; the minimum was set to -50 ps, the top's shortfall of -26.1 ps plus
the same 20 ps as the other inputs.

Detailed route, violations after each pass::

  delay cells:  22,629  5,350  4,417  2,372  2,060  1,886  1,817  1,635  1,515  (stopped)
  buffers:      95,174  92,240 at 40% of the second pass                      (stopped)

channel-eco-10, with about 3,000 nets to route again, went 18,415, 1,916,
1,437, 39, 6, 4, 0. With the delay cells the route lost about 8% a pass
from the fourth on, the pattern of the top's ECO with the same cells
(top-eco-2). With buffers the first pass left five times as many
violations, and the second was no faster. Most of the new cells stand
near the memory controller's pins along the north edge, where more than
1,000 pins already crowd the rows. Neither route would have finished
within the session, so both were stopped, and no ECO database or views
were written from them.

The partition was then built again from its clock stage with the new
constraints, so that the clock stage's hold repair would place the delay
before the route (channel-route-8). Its global route overflowed, and the
minimums were withdrawn; the top carries the delay instead.
