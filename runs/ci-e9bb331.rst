ci-e9bb331: CI with the top's ECO changes
=========================================

``.ci/run`` ran on a clean clone of commit e9bb331 with an empty HOME and
passed (``ci: every check passed``) in about 42 minutes (08:31 to 09:13
UTC), at lowered priority beside the top's ECO detailed route
(top-eco-2) and a clock-stage trial. The commit holds the ECO changes of
this day (constraints read again after the parasitics at the top, delay
cells and a raised cap for the top's hold repair, the legalization
fallback), which CI does not run.
