ci-a064451: CI with the lockup latches listed and the new pending rows
======================================================================

``.ci/run`` ran on a clean clone of commit a064451 with an empty HOME and
passed (``ci: every check passed``) in about 42 minutes (11:31 to 12:13
UTC), beside the partial sign-off run top-signoff-3 and the own checks on
its layouts. The commit adds the top's ``[[allow]]`` entry for the 64
lockup latches and the top's new pending rows; the commits after it change
records, the pending rows' wording, the README and the documents.
