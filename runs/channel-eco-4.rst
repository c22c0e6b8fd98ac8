channel-eco-4: partition ECO with every scan flop kept, DRT-1231 again
======================================================================

As channel-eco-3 (commit fbc0e47), with every one of the 13,691 scan flops
marked dont-touch during the repairs, and no fallback after DRT-1231. The
repairs came out exactly as in channel-eco-3 (7 slew buffers, 167 cells
resized, 48 hold buffers), because the flops had never been resized: the
scan flops are on the flow's don't-use list. Incremental detailed routing
stopped on the same pin, 5 minutes in::

  scan flops kept: 13691, scan enable nets kept as routed: 206
  [ERROR DRT-1231] Pin u_host_buffer.g_entry\[4\].stored_data\[454\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 135 DRT-1231

So neither the scan enable nets nor the flops explain the miss; the pin
sits among cells that the ECO did not touch either, and its cause is not
found. The dont-touch on the flops was taken out again. The ECO stays in
the chain and fails there, so ``make channel-views`` and ``make signoff``
stop at it until DRT-1231 is understood. channel-signoff-3 signs off the
routed database without the ECO instead, copied in place of ``eco.odb``
by hand.
