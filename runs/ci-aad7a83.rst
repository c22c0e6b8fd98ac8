ci-aad7a83: CI on a replaced machine
====================================

``.ci/run`` ran on a clean clone of commit aad7a83 with an empty HOME, on a
machine whose build folder had been emptied, and passed (``ci: every check
passed``) in about 39 minutes (18:12 to 18:51 UTC), beside the partition's
build through its clock stage. Commit aad7a83 is the last of the previous
records; the two commits after it change the partition's shift-mode
constraints (signoff's early run on the placed partition passes
exceptions, constrained and sdc with them) and the ECO script.
