channel-route-9: the partition with a 0 ps minimum on pw_rd_*
=============================================================

``make channel-views`` from an empty build folder (6 threads) with the
``pw_rd_*`` minimum input delay at 0 ps in both modes. The clock stage met
hold at both corners (fast +8.4 ps) with 5,255 hold buffers, 60,904 cells
(60,193 on channel-route-7). Global route ended with an overflow of 548
(M2 118, M3 81, M4 308, M5 41), against none on channel-route-7, where the
new hold buffers crowd the center-side pins.

The detailed route did not converge. Violations per pass::

  30449 7098 5724 2070 1468 1282 1157 1081 971 889 765 609 450 447 417
  403 387 1535 685 407 382 382 382 382 382 948 375 254 245 232 232

It was stopped after about 5 h 30 min with 232 markers. The ECO, views
and sign-off of the partition did not run. The congestion map and the
markers' places were not read.
