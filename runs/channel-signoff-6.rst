channel-signoff-6: the partition after channel-eco-7, recorded
==============================================================

``signoff run signoff/lamprey_channel.toml -j 8 --record`` at commit
26358c8 on channel-eco-7, after ``finish.tcl`` and the three view
sessions. Every check passes; ``slack`` and ``electrical`` fail only
because their pending rows had nothing left to hold, and the rows are
removed::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row lamprey_channel:electrical: remove the row
  FAIL  slack        30 of 31 items passed
          fail pending/*: nothing fails under the pending row lamprey_channel:slack: remove the row
  SIGNOFF FAIL lamprey_channel (not signed off): 25 passed; failed: slack, electrical
  figures: synth_cells=51897 die_area_um2=16638 core_area_um2=16076 cell_area_um2=9437.5
           wire_length_um=4.9948e+05 power_mw=18.876 period_ns=0.833
           setup_slack_ns=0.00538 hold_slack_ns=0.003105 timed_endpoints=44274
           exceptions=12 excepted_endpoints=17626 max_delays_ns=1.666 multicycles=1

Against channel-signoff-5: setup +5.4 ps against -50.5 ps, hold (worst of
both modes and all corners) +3.1 ps against -42.6 ps, and no pin over the
slew limit against 19. The new exception is the bound on the scan links
between domains (``max_delays_ns`` 1.666, one ck_half period). DRC, LVS,
IR, equivalence, rtl, gatesim (24 of 24), bench, coverage, mutants,
clocks, constrained, exceptions and sdc pass.

This layout has the center-side pins spread evenly over the east edge
(channel-route-5's floorplan); the pin bands of commit b25a396 are in the
scripts but not in it.
