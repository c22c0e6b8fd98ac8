ci-4e27b4b: CI on the top's timing sessions and the records of top-route-13
==========================================================================

``.ci/run`` ran on a clean clone of commit 4e27b4b with an empty HOME and
passed (``ci: every check passed``) in about 53 minutes (04:25 to 05:18
UTC), beside the top's trial route until 04:50. Since ci-9944533 the
commits add ``TOP_TIMING_INPUT`` to the top's timing sessions, the
integration guide's partition figures, and records. Later commits change
records and the README only.
