ci-d74af84: CI with the clock stage of top-route-12
====================================================

``.ci/run`` ran on a clean clone of commit d74af84 with an empty HOME and
passed (``ci: every check passed``) in about 28 minutes (18:03 to 18:31
UTC), beside the top's clock stage, global route and detailed route. The
commits after it change only records, the plan and the README.
