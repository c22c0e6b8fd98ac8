channel-eco-13: the partition's ECO on channel-route-10, finished
=================================================================

``make channel-views`` (6 threads) at commit 4f8e8bb, from channel-eco-12's
setup and hold step databases (kept with ``touch``, since neither step
routes and their inputs had not changed), 23:42 to 01:02 UTC. The shift
step destroys the wires of the two nets on which channel-eco-12's route
stopped at DRT-1231 (``ECO_DESTROY_NETS``, ``mk/channel_backend.mk``)
before it routes, so that no route round was spent finding them again.

From ``reports/eco.txt``::

  shift step, fast corner, shift constraints: hold -0.8 ps before;
    395 cells added or changed, 790 nets rerouted, 3,187 untouched nets'
    wires destroyed where they met a pin away from its access points,
    and the 2 named nets' wires
  detailed route markers: 0 (input 0)
  after the shift step, extracted, fast corner: hold +5.0 ps, tns 0

The detailed route ran once, with no DRT-1231, in 1 h 09 min (peak
23.6 GB). Markers at the end of each pass::

  13302 1602 1271 112 73 22 0

The setup and hold steps' figures are channel-eco-12's (setup +7.8 ps
at SS and hold +8.1 ps before the route). ``finish.tcl`` then placed
233,977 fill cells and wrote the GDS, and the three views were written
each in a session of its own (slow, typical, fast). Sign-off of this
layout is channel-signoff-11.

.. image:: channel-eco-13.png
