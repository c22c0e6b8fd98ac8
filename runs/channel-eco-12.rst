channel-eco-12: the partition's ECO on channel-route-10
=======================================================

``make channel-views`` (6 threads) on channel-route-10's routed
partition, at commit dc0910c and then with the ECO's route retried.

First attempt. From ``reports/eco_setup.txt``, ``eco_hold.txt`` and
``eco.txt``::

  setup step, slow corner: -6.4 ps (tns -8.8 ps) before; 58 cells, one
    clock buffer moved to its clock pins, one scan enable net split;
    +7.8 ps after, before its route
  hold step, slow and fast corners: setup -1.0 ps at SS with the setup
    step's 115 new nets still unrouted, hold +6.4 ps; 6 buffers;
    hold +8.1 ps after, before its route
  shift step, fast corner, shift constraints: hold -0.8 ps before;
    395 cells, 790 nets rerouted, 3,187 untouched nets' wires destroyed
    where they met a pin away from its access points

The shift step's detailed route stopped with DRT-1231 (a pin without an
access point) on ``u_host_buffer.g_entry[6].stored_data[350]``'s D pin,
whose net it had not touched. The script destroyed that net's wires and
routed again, and the second route stopped on
``u_rd_path.position_match[19]``'s D pin in the same way, after which the
script stopped, as it then allowed only one such round. Each stop came
10 to 16 minutes into the route.

Change (commit 4768fd2): the ECO routes again after each DRT-1231
that names a new net, up to five rounds, and stops after that. The setup
and hold steps do not route, so their databases were kept (dated with
``touch``), and the shift step was run again from the hold step's
database.

Second attempt (commit 4768fd2, 19:44 UTC). The shift step repeated the
first attempt's figures, and its route stopped on the same two pins in
turn; the third route passed them. Its markers at the end of each pass
as far as this record goes (21:49 UTC)::

  20705 4319

The route had not finished when this record was written, so the ECO's
final slack, its views and the partition's sign-off on the 0 ps minimum
are not in it. Each DRT-1231 round cost 20 to 40 minutes of a route that
started again from the incremental global route.
