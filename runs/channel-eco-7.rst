channel-eco-7: the partition's setup and shift steps on channel-eco-6
=====================================================================

``flow/common/eco.tcl`` on channel-eco-6's result, 6 threads, run by hand
with ``ECO_INPUT`` and ``ECO_OUTPUT`` set: the setup step (slow corner
alone) with the scan-link bounds of commit a034b67 and the scan enable
split, then the shift step (fast corner alone, the shift constraints).
The functional hold step was not run again.

From ``reports/eco7_setup.txt``::

  before the setup step, extracted, slow corner
    setup worst slack -20.6 ps, tns -20.6 ps
  scan enable net net6373 split into 5 groups (worst slew 330 ps)
  cells added or changed: 8, nets rerouted: 11 (6 had wires)
  detailed route markers: 0
  after the setup step, extracted, slow corner
    setup worst slack 5.5 ps, tns 0.0 ps
    hold  worst slack 16.4 ps, tns 0.0 ps

The first run of the shift step, with the shift mode's zero minimum on
``pw_rd_data``, found 794 endpoints and inserted 821 hold buffers (1,750
cells added or changed). Its route went from 7,876 markers to 887 and 732
over ten passes, all within x = 100 to 110 um and y = 60 to 120 um, the
center-side pins and their new hold buffers (Lef58EolKeepOut 261, Short
226, spacing and cut rules the rest, on M2 to M4). It was stopped after an
hour. With ``pw_rd_data``'s derived minimum in shift mode (commit
26358c8), from ``reports/eco.txt``::

  before the shift step, extracted, fast corner
    hold  worst slack -14.1 ps, tns -2600.5 ps
  cells added or changed: 811, nets rerouted: 1609
  detailed route markers: 0
  after the shift step, extracted, fast corner
    hold  worst slack 5.8 ps, tns 0.0 ps

The route went from 943 markers to none in five passes, about 40
minutes. The result is judged in channel-signoff-6.
