channel-signoff-1: the partition's full sign-off run
====================================================

``signoff run signoff/lamprey_channel.toml --record`` ran on the routed
partition of channel-route-3 in both modes. The first run failed
structure (the unread ``test_mode`` port), crossings (15,976 crossings
between ck_mem and ck_half with no entry) and the checks below. The
partition's ``test_mode`` is read by no partition logic, because the top
switches the partition's clocks for test, so it is listed under
``[[allow]]``, and ck_half and ck_mem are declared related clocks, since
the top divides ck_half from ck_mem with a fixed phase. The third run::

  SIGNOFF OPEN lamprey_channel (not signed off): 21 passed; open: gatesim, rtl, slack, clocks, electrical

=============== ==================================================================
Open check      Figure
=============== ==================================================================
slack           setup -66.0 ps (pw_rd_data to read_data), hold -12.8 ps func FF,
                -14.4 ps shift FF
electrical      data slew over 320 ps on 76 pins at SS, worst 394 ps
clocks          clock slew 60.6 ps against 60 ps at TT on 2 pins
gatesim         top RTL assertions fire in the first cycles with random initial
                state; all-ones runs pass
rtl             426 registers of the tag address array pair with the wrong bits
=============== ==================================================================

Figures recorded in ``runs/signoff.csv``: 52,099 synthesized cells,
9,507.5 um2 of cells on a 16,123 um2 core, 18.5 mW, 526,570 um of wire.
No ECO was run on the routed database.
