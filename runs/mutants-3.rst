mutants-3: the top's coverage and mutants on the RTL with the park-slot and reset mends
=======================================================================================

``signoff run signoff/lamprey_ecc.toml --only coverage,mutants -j 6`` on
the RTL of commit eeba0d8, which holds the mends of the sideband's dropped
counts behind a waiting first word and of the park slots and dumps across
each reset. Both checks pass::

  PASS  coverage     3 of 3 items passed, 279 s
  PASS  mutants      2 of 2 items passed, 687 s

  lines     99.801 % (at least 90), 1001 of 1003 covered; not
            rtl/channel/rs_erasure.sv:101, rtl/top/ras_collect.sv:277
  branches  99.389 % (at least 90), 488 of 491 covered
  all       28 of 30 caught (93.3 %, at least 85)
  control   16 of 20 caught (80 %, at least 70)

The survivors are those of mutants-2 with the draw's numbering moved by
the RTL: all 1 and 26 (26 holds a lockup latch's clock at 1), control 90,
91, 93 and 109 (108 in mutants-2, the same push condition of the retry
queue in ``u_channel3``). The partition's RTL did not change, so its draw
was not run again.
