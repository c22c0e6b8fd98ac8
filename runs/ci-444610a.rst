ci-444610a: CI on the session's last script change
==================================================

``.ci/run`` ran on a clean clone of commit 444610a with an empty HOME and
passed (``ci: every check passed``) in about 31 minutes (15:29 to 16:01
UTC), beside the partition's ECO route. Commit 444610a carries the ECO
changes of this session (commits 3d9250e and 68be05e, which CI does not
run) and the abstract step's propagated clocks (commit fbd2309), which CI
runs with ideal clocks on the placed partition. The commit that adds this
record changes only records.
