channel-eco-6: the partition's ECO on channel-route-5, slow then fast
=====================================================================

``flow/common/eco.tcl`` of commit f9896d3 (then under
``flow/lamprey_channel/eco.tcl``, the same steps) on channel-route-5, 6
threads: the setup step with the slow corner alone, then the hold step with
the fast corner alone on its result. The flow now keeps every chain link's
hold check (``flow_scan_link_hold``), so the hold step's second pass, with
the scan controls free, covers the chains; the setup step repairs slew with
the scan controls free.

From ``reports/eco_setup.txt`` and ``reports/eco.txt``::

  before the setup step, extracted, slow corner
    setup worst slack -14.7 ps, tns -112.5 ps
  cells added or changed: 81, nets rerouted: 191 (170 had wires)
  detailed route markers: 0
  after the setup step, extracted, slow corner
    setup worst slack 5.1 ps, tns 0.0 ps

  before the hold step, extracted, fast corner
    hold  worst slack -48.8 ps, tns -1637.9 ps
  cells added or changed: 1002, nets rerouted: 1887
  detailed route markers: 0
  after the hold step, extracted, fast corner
    setup worst slack 61.8 ps, tns 0.0 ps
    hold  worst slack 7.1 ps, tns 0.0 ps

Each incremental route took about 45 minutes (0th pass over the whole
partition, then four passes from 1,634 and 2,729 markers to none), at a peak
of 22.4 GB. Neither step met DRT-1231 or the markers of channel-eco-5.
The results are judged in channel-signoff-5.
