ci-d3045e7: CI with the partition grid's halo and the flat-timing scan bound
===========================================================================

``.ci/run`` ran on a clean clone of commit d3045e7 with an empty HOME and
passed (``ci: every check passed``) in about 31 minutes (07:30 to 08:01 UTC),
beside the partition's detailed route and a top trial on the same machine.
The commits after it change the ECO script, which CI does not run, and
records and documents.
