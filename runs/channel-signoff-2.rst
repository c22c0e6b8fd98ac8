channel-signoff-2: the partition's full sign-off run, again after the div_sync change
=====================================================================================

``signoff run signoff/lamprey_channel.toml -j 6 --record`` on the same
routed partition as channel-signoff-1. It was run again because the top's
``levels`` check found the partition's report older than
``rtl/top/clock_root.sv``, which the partition's gate-level runs read with
the rest of the top's RTL.

Verdict::

  SIGNOFF OPEN lamprey_channel (not signed off): 21 passed; open: gatesim, rtl, slack, clocks, electrical

The open checks and their figures are those of channel-signoff-1: setup
-66.0 ps (pw_rd_data[169] into u_pending_port.read_data), output setup
-13.7 ps, hold -6.3 ps at TT on 4 scan endpoints, data slew over 320 ps on
76 pins at SS, clock slew 60.6 ps on 2 pins at TT, the park_store.sv:286
assertion in the random-start gate-level runs, and 426 registers of the
tag address array in the rtl check. The run took 22 minutes.
