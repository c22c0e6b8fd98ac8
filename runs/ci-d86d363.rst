ci-d86d363: CI beside the partition's sign-off and the top's route
=================================================================

``.ci/run`` ran on a clean clone of commit d86d363 with an empty HOME and
passed (``ci: every check passed``), from 04:53 UTC, beside the
partition's sign-off run (channel-signoff-13) and the top's clock stage
and global route (top-route-14). Later commits change documents, pending
rows and records only.
