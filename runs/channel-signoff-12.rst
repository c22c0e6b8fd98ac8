channel-signoff-12: the partition on the current sources, SIGNOFF PASS
======================================================================

``make signoff-lamprey_channel SIGNOFF_THREADS=6`` (``signoff run
signoff/lamprey_channel.toml -j 6 --record``) at commit e96052c, on the
layout and views that ``make channel-views`` wrote after the Vt step
(``flow/common/eco_vt.tcl``) on channel-eco-13's database, 02:00 to 02:41
UTC (beside the top's trial route)::

  SIGNOFF PASS lamprey_channel: 27 passed; not applicable: frozen,
        macros, antenna, rebuilt, levels, faults, record

The Vt step, from ``reports/eco_vt.txt``::

  before: setup -1.0 ps slow, hold 5.0 ps fast (functional mode)
  paths within 15.0 ps of setup at the slow corner: 9
    slack -1.0 ps to phase D, estimated gain 17.9 ps: hold8738, hold8737
    eight output and register paths at +7.2 to +13.9 ps, one or two
    cells each
  cells swapped: 11 (to SLVT; 9 RVT, 2 LVT)
  func mode after the swaps: setup 15.1 ps slow, hold 21.4 ps slow and
    5.0 ps fast; hold checks through swapped cells below 5 ps: 0
  shift mode after the swaps: hold 21.4 ps slow and 5.0 ps fast; below
    5 ps: 0

A first version that swapped every cell on each path (13 cells, four on
the half_phase path) took the shift mode's hold at FF through them to
+2.8 ps, and its check session stopped the stage, as it should; swapping
by estimated gain until the shortfall is covered passed.

Worst slack by mode and corner, from ``report.json``:

| Mode | Corner | Setup (ps) | Endpoint | Hold (ps) | Endpoint |
|---|---|---|---|---|---|
| func | SS | +13.1 | mem_flag D (from mem_in_reset) | +26.3 | u_pending_port.hold_data[237] D |
| func | TT | +74.0 | mem_reset_n D | +16.7 | u_rd_path.park_data[265] D |
| func | FF | +102.7 | mem_reset_n D | +8.6 | u_read_return.mc_rd_data[243] D |
| shift | SS | +5492.3 | u_command_path.u_pin_gate ENA | +21.4 | u_host_buffer.pin_data[41] SI |
| shift | TT | +5611.2 | same | +11.8 | same |
| shift | FF | +5671.9 | same | +5.0 | same |

Figures: 61,121 placed cells, 9,442.4 um2 of cells, 59.1% utilization,
521,437 um of wire, 18.9 mW, IR drop 0.32%, clock skew 47.3 ps, clock
slew 45.9 ps, 0 router and 0 DRC markers; coverage 100% of lines and
branches; mutants 96.7% (all) and 90.0% (control), survivors 5, 96 and 109
as on mutants-1. The rtl check notes 49 of 42,890 compare points that rest
on 20,000 random cycles (u_rd_path's syndromes), not on a proof. The
figures are in ``runs/signoff.csv``.
