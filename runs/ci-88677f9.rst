ci-88677f9: CI on the partition's make-built sign-off
=====================================================

``.ci/run`` ran on a clean clone of commit 88677f9 with an empty HOME and
passed (``ci: every check passed``) in about 44 minutes (03:47 to 04:31
UTC), beside the top's placement, clock stage and global route
(top-route-10) and the clock-stage trial top-cts-14. The commits after it
change records and the README only.
