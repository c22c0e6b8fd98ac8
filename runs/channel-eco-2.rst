channel-eco-2: partition ECO with the scan enable tree kept, stopped at DRT-1231 again
=======================================================================================

``flow/lamprey_channel/eco.tcl`` as changed after channel-eco-1, run on
channel-route-3's routed partition (a copy of its build folder) on 4
threads: every net on a scan enable pin is set dont_touch before the
repairs, functional hold is repaired with the scan controls held at 0,
and hold along the chains in a second pass with them free. The retry loop
that read the log is gone.

The repairs, from the log::

  repair_design: 14 slew violations, 12 buffers in 14 nets, 1 cell resized
  setup: 70 endpoints, 150 cells resized (54 up, 95 to a faster Vt)
  functional hold: 246 endpoints, 16 hold buffers; chains: 234 endpoints

Detailed routing then stopped 20% into its first pass, 5 minutes in, as in
channel-eco-1::

  [ERROR DRT-1231] Pin u_host_buffer.pin_data\[342\]$_DFF_P_/SE does not have access point

The pin's flop was neither moved nor resized, and its scan enable net was
not touched this time, so the rebuffered scan enable tree was not the
cause. The stage now catches DRT-1231 and routes every signal net again
from the kept global route; that path was not run on this copy, because
the partition's rebuild on the 4.5:1 outline needed the memory at the
time. The rebuilt partition's ECO (channel-eco-3) runs it.
