channel-eco-9: the partition's ECO with one detailed route, the shift-mode constants and the clock buffers moved
===============================================================================================================

``make channel-views`` at commit db6e49a in the main build, 6 threads, on
channel-route-7 (the rebuild of channel-route-6). Three changes since
channel-eco-8, each from channel-signoff-8's two misses or its run time:

- the shift mode holds ``rst_mem_n``, ``rst_half_n``, ``mem_in_reset`` and
  ``half_in_reset`` constant, as the top's reset synchronizers drive them
  while ``test_mode`` is 1, so the shift step no longer buffers them
  (commit 692144f);
- the setup step, like the hold step, leaves its cells placed and their
  nets unrouted, and the shift step routes all three steps' cells in one
  detailed route (commit abe5d07);
- the setup step moves each clock buffer whose clock pins read over 50 ps
  at SS to the center of those pins, with the tree builder's dummy loads
  on its net (commit db6e49a; the cause is in channel-route-7).

From ``reports/eco_setup.txt``, ``eco_hold.txt`` and ``eco.txt``::

  before the setup step, extracted, slow corner
    setup worst slack -10.7 ps, tns -54.2 ps; hold 19.4 ps
  clock buffer clkbuf_leaf_4_ck_mem moved 0.3 um (3 clock pins, 51.7 ps)
  clock buffer clkbuf_2_0_0_u_command_path.pin_clk moved from (28.94, 87.75)
    to (29.99, 125.32), 9 clock pins, worst slew 92.7 ps, 1 dummy load
  clock buffer clkbuf_2_2_0_u_command_path.pin_clk moved from (36.50, 123.93)
    to (27.84, 148.85), 10 clock pins, worst slew 61.7 ps, 1 dummy load
  cells added or changed: 40, nets rerouted: 70 (37 had wires), left unrouted
  before the hold step, fast corner (setup step's nets without wires)
    setup 96.1 ps, hold 5.6 ps
  cells added or changed: 8, nets left unrouted: 86 in all
  before the shift step, fast corner, shift constraints
    hold worst slack -12.1 ps, tns -2128.5 ps
  cells added or changed: 916, nets rerouted: 1831 (915 had wires)
  untouched nets meeting a pin only away from its access points: 3073, wires destroyed
  detailed route markers: 0 (input 0)
  after the shift step, extracted, fast corner
    setup worst slack 5690.3 ps; hold worst slack 5.1 ps, tns 0.0 ps

The one detailed route took 1 h 24 min at 6 threads, 23.3 GB at its peak
(17,951, 1,800, 1,436, 118, 26, 25, 11, 11, 0 violations by pass), beside
the top's trial (top-route-9) and CI. The whole ECO took about 1 h 40 min
against about 2 h 45 min for channel-eco-8's two routes. The setup step's
slack after its repairs is not measured in the step any more; sign-off
reads it (channel-signoff-9).

Clock-pin slew at TT on ``eco.odb`` with ``eco.spef`` (the scratch session
of channel-route-7): worst 45.8 ps, on clknet_2_3_0_u_command_path.pin_clk,
against 89.5 ps before the move.

A weakness of the move: it takes the center of the net's clock pins
alone, and a net that also drives tree buffers would pull its driver away
from them. Whether the nets moved here drive other loads than clock pins
and dummy loads was not checked; clkbuf_leaf_4_ck_mem moved 0.3 um, the
two others to their registers.

``channel-eco-9.png`` is the final layout (``final.def`` after fill),
drawn by ``flow/common/layout_image.py``.
