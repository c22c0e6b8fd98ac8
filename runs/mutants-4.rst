mutants-4: the top's coverage and mutants after the dropped-count clear and the benches' div_sync timing
========================================================================================================

``signoff run signoff/lamprey_ecc.toml --only coverage,mutants -j 4`` on
commit de54973, whose RTL keeps a waiting first word's dropped count
across the ck_half clear, and whose benches pulse ``div_sync`` at ck_mem
edge 66 or later within all three resets and hold them 64 cycles after
it. The design and bench checks on the same commit pass (16 of 16 bench
runs, 327 s)::

  PASS  coverage     3 of 3 items passed, 366 s
  PASS  mutants      2 of 2 items passed, 1053 s

  lines     99.701 % (at least 90), 1000 of 1003; not rtl/channel/rs_erasure.sv:101,
            rtl/top/park_store.sv:328, rtl/top/ras_collect.sv:277
  branches  99.189 % (at least 90), 489 of 493
  all       28 of 30 caught (93.3 %, at least 85)
  control   17 of 20 caught (85 %, at least 70)

Against mutants-3, control mutant 109 (the retry queue's push condition in
``u_channel3``) is now caught, and the survivors are all 1 and 26 and
control 90, 91 and 93, each explained in mutants-1 and in the README.
``park_store.sv:328`` is a line of the park store's own check: it clears
the check's arming after a phase slip, and no bench run now moves the
phase while ``clear_n`` is high, since every such ``div_sync`` pulse comes
within the resets.
