channel-eco-1: timing ECO on the routed partition, stopped in detailed routing
=============================================================================

``flow/lamprey_channel/eco.tcl`` (``make channel-eco``) on channel-route-3's
``routed.odb`` and ``routed.spef``, run three times on 4 and 6 threads.

It reads both corners' parasitics, repairs slew, setup (margin 5 ps) and
hold (margin 8 ps, scan controls free), legalizes the new and resized cells
among the others, which are locked meanwhile, destroys the wires of every
net whose pins changed or moved, and routes again incrementally.

The repairs, from the log::

  before, extracted: slow setup -64.2 ps (tns -741.9 ps), fast hold -14.0 ps (tns -245.8 ps)
  repair_design: 12 buffers in 14 nets, 1 cell resized
  setup: 70 endpoints, 150 cells resized (54 up, 95 to a faster Vt); estimate +5.0 ps
  hold: 272 endpoints, 29 hold buffers; the worst left -7.3 ps against the 8 ps margin

Detailed routing then stopped 20% into its first pass each time::

  [ERROR DRT-1231] Pin u_host_buffer.pin_data\[342\]$_DFF_P_/SE does not have access point

That flop was neither moved nor resized. The second run legalized the new
and resized cells with a clear site on each side, and the third also
destroyed the wires of the named pin's net after the error, but the error
carries only its code and the log was not yet written when the script
read it. No ``eco.odb`` was written, and ``finish.tcl`` still reads
``routed.odb``, so the partition's sign-off figures stay those of
channel-signoff-1. Next: find which new cell or wire takes the pin's access
(its neighbours within a few sites, and the scan enable net's new
buffers), or reroute the scan enable nets in full.
