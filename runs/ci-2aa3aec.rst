ci-2aa3aec: CI on the partition's routed state and the ECO's retry
==================================================================

``.ci/run`` ran on a clean clone of commit 2aa3aec with an empty HOME and
passed (``ci: every check passed``) in about 48 minutes (19:47 to 20:35
UTC), beside the partition's ECO. Since ci-1dedd0a the commits add the
bench's ordering model and its test, the ECO's DRT-1231 rounds, the plan's
note on the partition's placement, and records.
