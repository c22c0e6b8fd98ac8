ci-16f9a5b: CI on the 4.5:1 outline
===================================

``.ci/run`` ran on a clean clone of commit 16f9a5b with an empty HOME and
passed in about 28 minutes (``ci: every check passed``), with the back
ends of both levels running beside it on the same machine: the function
checks with coverage and mutants at both levels, both levels from
synthesis through placement on the 4.5:1 outline with the flow checks,
signoff's early runs (the functional mode's exceptions and constrained
checks pass with the scan-input false path), the floorplan check with the
strip held to 4.4 to 4.6, and every bad input, including the two bump
files that the grid stage must refuse.

The run before it, on commit 857acff, failed signoff's early run of the
partition::

  FAIL  exceptions   2 of 3 items passed
        fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/lamprey_channel.func.sdc:84

That line declared the scan outputs false, which carry no path before the
chains are stitched; it and the lockup latches' exception were dropped
(commit 16f9a5b).

The case ``tests/cases/top_pdn/bump_moved.toml`` failed as it must in this
run, but because the whole file predated the core (all 53 VDD bumps
missing) rather than for the one moved bump; it was written again from
the current bump file after this run, and now fails on one missing bump.

CI ran again on a clean clone of commit 2dd9b80 (the plan's chain order,
the records and the rewritten bump-file cases on top of 16f9a5b) and
passed in about 20 minutes.

CI ran a third time on a clean clone of commit 165bd57 (the README and the
records of the partition's ECO and sign-off runs on top of 2dd9b80) and
passed in about 23 minutes.
