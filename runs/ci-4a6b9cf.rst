ci-4a6b9cf: CI at the end of the session
========================================

``.ci/run`` ran on a clean clone of commit 4a6b9cf with an empty HOME and
passed (``ci: every check passed``) in about 29 minutes (17:09 to 17:38
UTC). Commit 4a6b9cf adds the partition's pending rows and its sign-off
figures in ``runs/signoff.csv``; the commits after it, and the one that
adds this record, change only records.
