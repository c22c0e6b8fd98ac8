channel-route-10: room beside the east inputs for their hold buffers
====================================================================

``make channel-views`` (6 threads) at commit dc0910c, from the partition's
synthesized netlist of channel-route-9, with the ``pw_rd_*`` minimum input
delay at 0 ps in both modes.

Cause, read from channel-route-9's databases. Its 548 global-route
overflows and 232 detailed-route markers all lay within x = 100 to 110 um
and y = 80 to 130 um, beside the read-data and spine pins on the east
edge. In that column the clock stage's hold buffers (about 180 in each
5 x 10 um bin) had packed the cells to 92 to 95% of the area, against
about 60% one bin further west. With a 0 ps minimum each ``pw_rd_*`` path
needs one or two BUFx2 at FF (its capture flop clocks about 14 ps after
the mean), and the legalizer put them next to the pins.

Fix. During global placement a partial blockage at 45% covers the 12 um
beside the east edge's input pins (67.9 to 120.3 um, plus 4 um at each
end), and it is removed before legalization. Cell area in the 5 um
column 5 to 10 um inside the east edge (x = 100 to 105 um), by 10 um of
height, from a scratch session on each database::

                     placed    clock stage   (channel-route-9, global route)
  y = 80 to 90 um     29%         42%          80%
  y = 90 to 100 um    31%         49%          93%
  y = 100 to 110 um   28%         54%          95%
  y = 110 to 120 um   30%         58%          95%

Results against channel-route-9::

                                    channel-route-9     channel-route-10
  placed, slow setup                +6.2 ps             +26.9 ps
  cells after the clock stage       60,904              60,169
  clock stage slow setup / fast hold  +9.2 / +8.4 ps    +14.3 / +8.4 ps
  global-route overflow             548                 0
  after repair at global route, slow setup  -91.1 ps    +9.7 ps
  detailed-route markers            232 (stopped)       0 after 37 passes
  extracted: slow setup, fast hold  not reached         -6.4 ps, +6.4 ps

Markers per pass::

  25435 4872 4222 473 164 77 39 34 34 1 (x 27) 0 0

The last marker, an M3 spacing between VDD and net10687 at (39.4, 149.3)
um near the north edge, took 27 passes, so the detailed route ran 2 h 19
min (1 h 59 min on channel-route-7), partly beside CI and bench runs.
