ci-b0e7469: CI on a clean clone of b0e7469
==========================================

``.ci/run`` with an empty HOME on a clean clone of commit b0e7469, from
19:37 to about 20:44 UTC (about 67 minutes), beside the partition's ECO
stages at the lowest priority. It ended with ``ci: every check passed``
and exit code 0. Among its steps, the partition's placement now at 6
threads and the new ``snapshot-cases``::

  snapshot-cases: comment fails as it must: ... writes a different DEF
  snapshot-cases: status fails as it must: ... facts ... differ from ...
  snapshot-cases: instance fails as it must: ... which the DEF lacks
  snapshot-cases: the untouched snapshot reads back
