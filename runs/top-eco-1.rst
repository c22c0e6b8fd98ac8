top-eco-1: the top's ECO setup step on top-route-8, with the final partition views (trial, not finished)
========================================================================================================

Exploratory, not from make: ``flow/common/eco.tcl`` at commit a5d9e68,
8 threads, setup step (slow corner alone), on top-route-8's routed
database, with channel-eco-8's views (``lamprey_channel_slow.lib`` and
``_fast.lib``, written by ``make channel-views``) in place of the abstract
model. The partition's LEF from those views matches the abstract that
top-route-8 was routed on, in all 2,710 pins and in its obstructions
(compared as text). The session ran into the end of the working session
during its detailed route, so its result is not recorded.

From ``reports/eco_setup.txt`` and ``logs/eco_setup.log``::

  before the setup step, extracted, slow corner
    setup worst slack 0.0 ps, tns 0.0 ps
    hold  worst slack -125.3 ps, tns -85123.7 ps
  scan enable net net14396 split into 4 groups (worst slew 291 ps)
  repair_design: 937 slew violations (with the 20% margin), 410 buffers in
    681 nets, 317 cells resized
  repair_timing: 62 setup endpoints, not all repaired (RSZ-0062)
  cells added or changed: 731, nets rerouted: 1440 (1026 had wires)
  untouched nets meeting a pin only away from its access points: 2506, wires destroyed 2506

These are the first figures of the routed top on the 4.5:1 outline with
the partition's real views: setup at SS met before the repairs, hold at SS
-125.3 ps. Hold at SS is not repaired by any step of the ECO, which
repairs hold at FF only; its paths were not read in this session. The
top's clock stage in this trial balanced its registers against the
abstract model's partition latency, not the views'.
