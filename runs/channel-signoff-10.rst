channel-signoff-10: the partition by make, SIGNOFF PASS
=======================================================

``make signoff-lamprey_channel`` (``signoff run signoff/lamprey_channel.toml
-j 8 --record``) at commit 6dd0482, with channel-signoff-9's four pending
rows (slack, lvs, parasitics, routing) taken out before the run, on the
layout and views of channel-eco-10, 03:08 to 03:46 UTC (about 38 minutes
beside the top's placement and clock stage)::

  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        30 of 30 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS lamprey_channel: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults, record

This is the first sign-off of the partition built by one ``make`` chain
from a clean checkout (synthesis to views on the banded pins). The 41 nets
that channel-eco-9 left open are routed, and ``rst_mem_n`` meets setup.

Worst slack by mode and corner, from ``timing/*/*/sta.tsv``:

| Mode | Corner | Setup (ps) | Endpoint | Hold (ps) | Endpoint |
|---|---|---|---|---|---|
| func | SS | +3.1 | phase D | +29.1 | u_pending_port.hold_data[134] D |
| func | TT | +66.0 | phase D | +17.6 | u_rd_path.solve_data[65] D |
| func | FF | +98.9 | phase D | +8.9 | mem_reset_n D |
| shift | SS | +5532.2 | u_command_path.u_pin_gate ENA | +25.1 | u_host_buffer entry 4 SI |
| shift | TT | +5639.7 | same | +13.2 | u_read_return.mc_rd_data[160] SI |
| shift | FF | +5695.3 | same | +5.5 | u_read_return.mc_rd_data[160] SI |

``rst_mem_n`` to ``mem_reset_n``'s D: setup +9.4 ps at SS (-17.9 ps in
channel-signoff-9), hold +8.9 ps at FF, through the clock stage's three
hold buffers and none of the ECO's. The figures are in
``runs/signoff.csv``: setup 3.12 ps, hold 5.47 ps, 19.02 mW, cell area
9,494.9 um2, 514,336 um of wire.

The setup margin at SS is thin (3.1 ps on ``phase``, the half_phase input's
register). The mutants check notes surviving control mutant 109, which
mutants-1 explains.
