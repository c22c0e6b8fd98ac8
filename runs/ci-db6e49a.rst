ci-db6e49a: CI with the partition's new shift-mode constraints and ECO
=====================================================================

``.ci/run`` ran on a clean clone of commit db6e49a with an empty HOME and
passed (``ci: every check passed``) in about 40 minutes (21:05 to 21:45
UTC), beside the partition's ECO and the top's clock stage and global
route. Commit db6e49a holds the partition's shift mode with its resets
and in-reset flags constant, the ECO with one detailed route, and the
clock buffers moved in the ECO's setup step; the commits after it add
records and documents.
