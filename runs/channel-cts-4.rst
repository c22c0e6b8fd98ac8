channel-cts-4: port-driven clock gate
=====================================

The partition was taken again from synthesis after the command path's last
fixes (53,216 placed cells), and its clock trees built with the scan_en
tree of channel-cts-3. ``reports/cts.txt`` after repair, functional mode::

  slow setup worst slack -52.6 ps, tns -83.2 ps
  slow hold  worst slack 11.7 ps, tns 0.0 ps
  fast setup worst slack 61.6 ps, tns 0.0 ps
  fast hold  worst slack -5.6 ps, tns -9.0 ps

The worst setup path ends on a clock gate's enable, driven straight from a
port::

  Startpoint: pw_rd_valid (input port clocked by ck_mem)
  Endpoint: u_pending_port.u_read_gate.u_icg
            (rising clock gating-check end-point clocked by ck_mem)
                        337.1  337.1   clock network delay (propagated)
                        608.0  945.1 ^ input external delay
                               968.8   data arrival time
                        170.7 1003.7   clock network delay (propagated)
                        -62.5  916.2   library setup time
                               -52.6   slack (VIOLATED)

Cause
-----

The port's budget counts from the registers' mean clock arrival (337 ps),
while the gate sits near the root and sees the edge 166 ps earlier, and the
ICG's enable setup takes another 62 ps. No placement or repair can recover
that, because the port buffer and the gate already sit side by side.

Fix
---

``pending_port`` now loads its 256-bit ``read_data`` register every cycle
from the free ck_mem tree, with no clock gate. ``read_data`` is only read
in cycles with ``read_valid``, the registered ``pw_rd_valid``, so the block's
behaviour is unchanged. The partition was rebuilt from synthesis with the
change, and the routing runs that follow start from that database.

The same run's global routing overflowed in one column at the east edge
(channel-route-2).

After the change (channel-cts-5, ``reports/cts.txt``, functional mode):

============================ ================ ================
Figure                       channel-cts-4    channel-cts-5
============================ ================ ================
placed cells (placement)     53,216           53,622
slow setup WNS / TNS         -52.6 / -83.2    -10.5 / -446.8
fast hold WNS                -5.6             -6.6
ck_mem slow insertion, skew  313.0, 32.2      327.8, 37.7
ck_half slow insertion, skew 310.6, 47.4      332.0, 40.8
cells after repair           60,669           60,923
============================ ================ ================

The TNS grew because more endpoints sit a few ps short, on the pending-write
and host-word paths, rather than one path far short.
