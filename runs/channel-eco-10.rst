channel-eco-10: the partition's ECO with its new nets routed and its hold step watching SS setup
==============================================================================================

``make channel-views`` at commit dd4cfae in the main build, 6 threads, on
channel-route-7. Two changes since channel-eco-9, one for each of
channel-signoff-9's misses:

- every net without wires that has no guide is made again in the session
  before the incremental global route ends, so that the route takes it up
  (commit 874803c). In channel-eco-9 the setup and hold steps' 41 new nets
  got no guides in the shift step's route and stayed open;
- the hold step loads the slow corner beside the fast one, so that
  ``repair_timing -hold`` sees setup at SS (commit dd4cfae). In
  channel-eco-9 it added one BUFx2 on ``rst_mem_n`` for a fast hold slack
  of 7.7 ps against its 8 ps margin, which cost 29.6 ps at SS and left
  setup at -17.9 ps.

From ``reports/eco_setup.txt``, ``eco_hold.txt`` and ``eco.txt``::

  setup step, slow corner: -10.7 ps before; 40 cells, 33 new nets made again;
    5.6 ps after, before its route
  hold step, slow and fast corners: hold 5.6 ps before; 7 buffers (8 in
    channel-eco-9); mem_reset_n's D left at +5.6 ps hold (RSZ-0064, setup
    would fail); hold 2.2 ps after, before its route (new nets without
    parasitics)
  shift step, fast corner, shift constraints: hold -12.1 ps before;
    916 cells; 956 nets made again; 3,073 untouched nets' wires destroyed
  detailed route markers: 0 (input 0)
  after the shift step, extracted: hold 5.5 ps

The one detailed route took 1 h 45 min at 6 threads, 23.8 GB at its peak
(18,415, 1,916, 1,437, 39, 6, 4, 0 violations by pass), beside the top's
clock-stage trial (top-cts-13). Its sign-off is channel-signoff-10.

``channel-eco-10.png`` is the final layout (``final.def`` after fill),
drawn by ``flow/common/layout_image.py``.
