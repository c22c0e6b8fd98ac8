channel-signoff-11: the partition on the 0 ps pw_rd_* minimum, SIGNOFF FAIL on one path
=========================================================================================

``make signoff-lamprey_channel SIGNOFF_THREADS=6`` (``signoff run
signoff/lamprey_channel.toml -j 6 --record``) at commit 4f8e8bb, on the
layout and views of channel-eco-13, 01:04 to 01:49 UTC (beside the top's
trial route)::

  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.008023 ns (at least 0), half_phase to
             phase$_DFF_P_/D; 1 of 13765 endpoints miss
  SIGNOFF FAIL lamprey_channel (not signed off): 26 passed; failed: slack;
        not applicable: frozen, macros, antenna, rebuilt, levels, faults,
        record

Every other check passes, LVS, parasitics, routing, drc, equiv, rtl,
gatesim, bench, coverage and mutants among them. Worst slack by mode and
corner, from ``report.json``:

| Mode | Corner | Setup (ps) | Endpoint | Hold (ps) | Endpoint |
|---|---|---|---|---|---|
| func | SS | -8.0 | phase D (from half_phase) | +26.3 | u_pending_port.hold_data[237] D |
| func | TT | +62.0 | phase D | +16.7 | u_rd_path.park_data[265] D |
| func | FF | +95.0 | phase D | +8.6 | u_read_return.mc_rd_data[243] D |
| shift | SS | +5492.3 | u_command_path.u_pin_gate ENA | +21.4 | u_host_buffer.pin_data[41] SI |
| shift | TT | +5611.2 | same | +11.8 | same |
| shift | FF | +5671.9 | same | +5.0 | same |

The miss is the input ``half_phase`` to the register ``phase``, through
three RVT hold buffers (hold12148, hold8737, hold8738) and the LVT port
buffer input3915: 150 ps of stages at SS. The ECO's own timer read that
path at -1.0 ps (its hold step's setup figure); sign-off reads it 7 ps
worse, because it places the input delay from its own reading of the
registers' mean clock arrival. The same path has +24.6 ps of hold at FF
in sign-off's timing (a scratch session on sign-off's own FF script).
The other figures: 61,121 placed cells, 59.1% utilization, 521,437 um of
wire, 18.9 mW, IR drop 0.32%, clock skew 47.3 ps.

Change: a Vt step after the ECO (``flow/common/eco_vt.tcl``, commit
506a88a) swaps the cells of each path within 15 ps of setup at SS for
their SLVT twins, which share the footprint and pins, so no wire changes,
and times the result in both modes. See channel-eco-13 and the next
sign-off.
