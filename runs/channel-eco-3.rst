channel-eco-3: partition ECO on channel-route-4, full reroute after DRT-1231 (rejected)
=======================================================================================

``flow/lamprey_channel/eco.tcl`` as of commit 857acff on channel-route-4's
routed database, 8 threads, with the constraints of commit 16f9a5b (scan
outputs timed in the functional mode again, so setup before the ECO reads
-77.3 ps against route.tcl's -49.0 ps).

The repairs, from the log::

  repair_design: 7 slew violations, 7 buffers
  setup: 105 endpoints, 167 cells resized (37 up, 130 to a faster Vt)
  functional hold: 263 endpoints, 48 hold buffers; chains: 246 endpoints
  cells added or changed: 187, nets rerouted: 360 (304 had wires)
  scan enable nets kept as routed: 206

Incremental detailed routing stopped again at DRT-1231, on another
untouched flop's scan enable pin::

  [ERROR DRT-1231] Pin u_host_buffer.g_entry\[4\].stored_data\[454\]$_DFF_P_/SE does not have access point

The stage then destroyed the wires of all 60,137 signal nets and routed
them again. Only the 360 rerouted nets had fresh global routes, so the
router ran 64 passes in 64 minutes and stopped at 1,253 markers (573
shorts, 319 end-of-line keep-outs, 276 metal spacing), and the extracted
timing got worse:

============================== =========== ==========================
Slack, ps                      routed      after channel-eco-3
============================== =========== ==========================
SS setup                       -77.3       -125.8 (tns -2,059.4)
FF hold                        -23.0       -13.9
============================== =========== ==========================

The full-reroute fallback was taken out. Both failing pins are scan
enable pins of untouched flops. The working explanation: the repairs can
resize or move scan flops, whose scan enable nets are then rerouted, and
an untouched flop's pin on such a net finds no access point among the
fixed wires around it. The next run (channel-eco-4) keeps every scan flop
as it is during the repairs, and stops on DRT-1231 rather than rerouting
everything.
