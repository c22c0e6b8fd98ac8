ci-26358c8: CI with the scan-link bounds and the three-step ECO
===============================================================

``.ci/run`` ran on a clean clone of commit 26358c8 with an empty HOME and
passed in 26 minutes 47 seconds (``ci: every check passed``), with the
partition's ECO running beside it on the same machine.

Two earlier runs of this session failed and are kept here. On a clean
clone of commit a034b67 the partition's flow check failed (``constraints
that match nothing: 2``): the lookup of partition scan inputs, then inside
``free_scan_links``, found nothing at the partition. Commit 33900e6 moved
it into a procedure that only the top's constraints call. A second run, on
a clone in the same folder, failed in the top's mutants check (``File
mutated.json not found``), because processes of the first run, whose
folder had been deleted and cloned again, were still writing there; the
passing run used a folder of its own after those processes were stopped.
