ci-1dedd0a: CI on the partition's new placement and the merged RTL and benches
==============================================================================

``.ci/run`` ran on a clean clone of commit 1dedd0a with an empty HOME and
passed (``ci: every check passed``) in about 46 minutes (18:27 to 19:13
UTC), beside the partition's ECO. The commit holds the partition's room
beside its east inputs (place.tcl), the dropped-count mend across
``rst_half_n`` and the benches' ``div_sync`` timing. At both levels the
lock, design, bench (16 of 16), coverage and mutants checks pass, and both
levels are placed with the flow checks passing.
