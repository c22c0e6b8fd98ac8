channel-signoff-9: the partition by make after channel-eco-9, SIGNOFF FAIL
==========================================================================

``make signoff-lamprey_channel`` (``signoff run signoff/lamprey_channel.toml
-j 8 --record``) at commit db6e49a's flow, with the two pending rows of
channel-signoff-8 taken out before the run, on the layout and views of
channel-eco-9, 22:49 to 23:21 UTC (about 32 minutes beside CI)::

  FAIL  lvs          6 of 7 items passed
        fail opens: 41 of 62153 nets open: net11656 (wire11658/Y on M1 ...
             does not reach _54629_/A), net11655, net11644 and 38 more
  FAIL  parasitics   0 of 3 items passed
        fail SS/TT/FF: 41 of 62150 loaded nets have no or partial parasitics
  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.017862 ns, rst_mem_n to mem_reset_n$_DFF_P_/D;
             1 of 13765 endpoints
  FAIL  routing      5 of 6 items passed (the same 41 nets open)

  PASS  clocks       13 of 13 items passed
  SIGNOFF FAIL lamprey_channel (not signed off): 23 passed; failed:
        routing, lvs, parasitics, slack

Every other check passes: size, structure, placement, crossings, design,
electrical, corners, grid, bench, equiv, rtl, coverage, drc, gatesim,
power, mutants, ir, exceptions, clocks, constrained, sdc, goals. Its
figures are in ``runs/signoff.csv``.

The 41 open nets are exactly the new nets of the ECO's setup step (33)
and hold step (8), which those steps leave without wires for the shift
step's one detailed route. None of them has any wire in ``eco.odb``. A
scratch session on ``eco_hold.odb`` that reconnects every net without
wires, as the shift step does, and ends the incremental global route,
gives guides to the 43 older nets whose wires the steps destroyed and to
none of the 41 new nets (``GRTEST unrouted nets without guides: 41``). So
the incremental global route of a later session does not take up a net
that an earlier session created and left without guides; the detailed
router then has nothing to route for it and reports no marker. A second
scratch session on the same database destroyed each of those 41 nets and
made it again under its name with its pins before ending the incremental
global route: all 41 then had guides (``GRTEST recreated nets without
guides: 0``). The ECO now does so for every net without wires and without
guides in each step (commit of this record's README change); no detailed
route has run with it yet.

The setup miss: ``rst_mem_n`` reaches ``mem_reset_n``'s D pin through four
BUFx2 hold buffers (hold7477, hold7478 and hold10256 from the clock
stage's repair, hold11672 from the ECO's functional hold step at FF) and
the port buffer; the register's clock arrives 37 ps before ck_mem's mean
at SS. The shift mode's constants removed the shift step's buffers on it
(channel-signoff-8 had two).

The clock-pin slew miss of channel-signoff-8 is gone: the clocks check
passes, with the leaf buffers moved by the ECO's setup step (the scratch
session of channel-eco-9 read 45.8 ps at TT at worst).

The changed step was run once as a hold step on channel-eco-9's
``eco_setup.odb`` into a scratch database: it made the 41 nets again
(``of those, nets without guides made again: 41``), kept their pins
(net11656: wire11658/Y and _54629_/A) and repeated the hold step's
figures (8 cells, 16 nets, 8 with wires). The shift step, which routes and
then extracts and times, has not run with the change.
