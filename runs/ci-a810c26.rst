ci-a810c26: CI on the top's clock padding cells
===============================================

``.ci/run`` ran on a clean clone of commit a810c26 with an empty HOME and
passed (``ci: every check passed``) in about 41 minutes (00:10 to 00:51
UTC), beside the partition's rebuild by ``make channel-views`` on a new
machine. Since ci-4e27b4b the commits change the top's clock stage
(``flow/lamprey_ecc/cts.tcl``, which CI does not run), the plan and
records. Later commits change documents, pending rows and records only.
