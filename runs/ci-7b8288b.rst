ci-7b8288b: CI with the top's switch for the clock non-default rules
====================================================================

``.ci/run`` ran on a clean clone of commit 7b8288b with an empty HOME and
passed in about 30 minutes (``ci: every check passed``, started 05:05,
ended 05:35 UTC), with the top's detailed route (top-route-6) running
beside it on the same machine.
