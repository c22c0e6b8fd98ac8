ci-05e13ef: CI with the RTL's lockup latches and the withdrawn partition minimums
==================================================================================

``.ci/run`` ran on a clean clone of commit 05e13ef with an empty HOME and
passed (``ci: every check passed``) in about 29 minutes (17:34 to 18:03
UTC), beside the top's clock stage and global route. Both mutants draws
pass; the top's catches 28 of 30, with survivors 1 and 25 (25 holds a
lockup latch's clock at 1, which no RTL bench can see).

Two earlier runs of this session failed and were fixed at their cause:

- On commit 8e4ea8f the partition's function checks could not build the
  top bench that they run, because its file list lacked the new
  ``rtl/top/lockup_latch.sv`` and so its kit latch (c198182).
- On commit 5925fb7 the flow check of the placed top found the 64 lockup
  latches' data pins unconstrained: in CI the top is placed on the
  partition's placed view, whose scan outputs are tied until its chains
  are stitched. They now wait for the stitched chains, like the inserted
  scan ports (d04e0b9).
