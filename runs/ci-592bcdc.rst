ci-592bcdc: CI at the end of the session
========================================

``.ci/run`` ran on a clean clone of commit 592bcdc with an empty HOME and
passed (``ci: every check passed``) in about 29 minutes (08:49 to 09:18
UTC), beside the rebuilt partition's ECO setup step. The commit that adds
this record changes only records.
