ci-daaf046: CI on the records of top-eco-3
==========================================

``.ci/run`` ran on a clean clone of commit daaf046 with an empty HOME and
passed (``ci: every check passed``) in about 29 minutes (20:47 to 21:16
UTC). The commits between d74af84 and daaf046 change only records, the
README and the pending list.
