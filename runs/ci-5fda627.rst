ci-5fda627: CI with the reset sweeps, the phase checks and the endpoint-only scan exception
==========================================================================================

``.ci/run`` ran on a clean clone of commit 5fda627 with an empty HOME and
passed in 28 minutes 31 seconds (``ci: every check passed``), with the
partition's routing stage running beside it on the same machine. It ran
the function checks at both levels with the new bench (reset sweeps from a
random start, the partition's own bench, the phase checks), coverage and
both mutants draws; both levels from synthesis through placement with the
constraints of commit 5430d32 and the flow checks; signoff's early runs;
the floorplan check on the fixed outline figures; every bad input; and
the new ``make bench-cases``, in which both planted phase faults fail as
they must::

  bench-cases: lamprey_channel_tb_phase_fault fails as it must: ... run test=pins,phase_fault of lamprey_channel_tb does not pass: BENCH FAIL: ...
  bench-cases: lamprey_tb_phase_fault fails as it must: ... BENCH FAIL: 8 errors, after: ERROR at ck_mem edge 93: channel 0 mc outputs changed ...
  ci: every check passed
  real	28m30.830s

CI ran again on a clean clone of commit 35d9eb8 (the partition's sign-off
record, the ECO's buffer-removal fix and the pending rows on top of
5fda627) and passed in 29 minutes 34 seconds, with the top's detailed
route running beside it.
