ci-e63e18a: CI with the partition's new pending rows
====================================================

``.ci/run`` ran on a clean clone of commit e63e18a with an empty HOME and
passed (``ci: every check passed``) in about 48 minutes (23:12 to 00:00
UTC), beside the partition's sign-off run. The commits after it change
records, the README and the wording of two pending rows, and the ECO
script (commit 874803c), which CI does not run.
