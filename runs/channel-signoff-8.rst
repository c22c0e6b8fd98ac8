channel-signoff-8: the banded partition built by make, SIGNOFF FAIL on two items
===============================================================================

``make signoff-lamprey_channel`` (``signoff run signoff/lamprey_channel.toml
-j 8 --record``) at commit 3bdb41c on the layout and views of channel-eco-8
(the partition built by make with the pin bands), about 19 minutes::

  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.01752 ns (at least 0), rst_mem_n to mem_reset_n$_DFF_P_/D; 1 of 13765 endpoints miss, by 0.01752 ns in all
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 89.427 ps (at most 60), u_command_path.pin_addr[8]$_DFF_P_/CLK; 6 of 13691 pins over
        fail slew/shift/TT: 89.427 ps (at most 60), u_command_path.pin_addr[8]$_DFF_P_/CLK; 6 of 13691 pins over
  SIGNOFF FAIL lamprey_channel (not signed off): 25 passed; failed: slack, clocks

Every other check passes: electrical, equiv, lvs, drc, routing, ir, grid,
bench, coverage, rtl, gatesim, mutants, crossings, constrained and the
rest. Hold is +8.2 ps. Its figures are in ``runs/signoff.csv``.

The setup miss, from ``timing/func/SS/setup.rpt``: the reset input
``rst_mem_n`` reaches ``mem_reset_n``'s D pin through four BUFx2 hold
buffers and the port buffer (162 ps after its 608 ps input delay). Hold
buffers on that input come from the hold repairs at the fast corner, two
of them from the shift step, where every input has a minimum delay of
zero; the ECO times setup at SS only in its setup step, before them.
The port's minimum in shift mode is not derived from the top's arrivals,
as ``pw_rd_data``'s is.

The clock slew miss (6 pins at TT, worst 89.4 ps at
``u_command_path.pin_addr[8]``'s clock pin) was not traced in this
session. channel-signoff-7 (the hand-built layout with the old pins)
passed both items; that layout stays the signed-off one.
