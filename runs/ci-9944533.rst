ci-9944533: CI on the partition's sign-off and the top's clock-stage change
==========================================================================

``.ci/run`` ran on a clean clone of commit 9944533 with an empty HOME and
passed (``ci: every check passed``) in about 46 minutes (02:42 to 03:28
UTC), beside the top's trial route. Since ci-2aa3aec the commits add the
ECO's named nets (``ECO_DESTROY_NETS``), the partition's Vt step, the
top's leaf-buffer feeds and clock probe, the records of channel-eco-13,
channel-signoff-11 and -12 and top-cts-17, and the README.
