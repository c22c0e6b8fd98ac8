ci-1e462f7: CI on the session's last documents
==============================================

``.ci/run`` ran on a clean clone of commit 1e462f7 with an empty HOME and
passed (``ci: every check passed``) in about 43 minutes (12:02 to 12:45
UTC), beside the own scan-shift run. The commits after it change records,
the README and the integration guide only.
