channel-signoff-5: the partition after its ECO (channel-eco-6), recorded
========================================================================

``signoff run signoff/lamprey_channel.toml -j 8 --record`` at commit
f9896d3 on channel-eco-6, after ``finish.tcl`` and the three view sessions.

Verdict::

  SIGNOFF FAIL lamprey_channel (not signed off): 25 passed; failed: record; open: slack, electrical
  figures: die_area_um2=16638 cell_area_um2=9377 wire_length_um=4.9891e+05 power_mw=18.81
           setup_slack_ns=-0.050514 hold_slack_ns=-0.042597 exceptions=11 excepted_endpoints=17617

The record failed only because its pending row had nothing left to hold:
the figures were written to ``runs/signoff.csv``, and the row is removed.
Functional hold passes at every corner, and so do clocks, constrained,
exceptions, DRC, LVS, IR, equivalence, rtl, gatesim (24 of 24), bench,
coverage and mutants. What is left:

================= ========================================================
Check             Miss and cause
================= ========================================================
setup, func, SS   -50.5 ps, 8 endpoints: ``scan_in[4]`` and ``scan_in[6]``
                  into ck_half flops' SI. The hold step put three or four
                  hold buffers on each (the shift mode's minimum input
                  delay of zero), which the scan port's 608 ps functional
                  budget against the ck_half edge could not carry.
hold, shift       -36.6 / -40.3 / -42.6 ps at SS / TT / FF on 270 / 508 /
                  688 endpoints. At FF, 423 are ``u_rd_path.hw_data`` into
                  ck_half flops' D (a bank whose functional hold is a
                  multicycle, same-edge in shift, where one clock reaches
                  both clock ports), 256 are ``pw_rd_data`` (zero minimum
                  in shift against 100 ps in the functional mode), and 8
                  are other ``u_rd_path.hw_*`` registers. No ECO step
                  repaired hold under the shift constraints.
electrical        19 scan enable pins at SS (30 at FF) up to 330 ps, all on
                  one net of 82 loads behind a BUFx24. The driver's slew is
                  39 ps; the far pins' slew comes from the long resistive
                  wire, which the resizer's repair_design does not count
                  (it found 3 nets and changed none in a trial on this
                  database).
================= ========================================================

The per-endpoint counts of the shift misses come from an OpenSTA session on
``eco.odb`` with the shift constraints at FF; the rest is from signoff's
output.
