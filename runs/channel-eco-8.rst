channel-eco-8: the partition's ECO on the banded partition (channel-route-6)
===========================================================================

``make channel-views`` in the main build, 6 threads, on channel-route-6's
routed database (built by make at commit 014ffbd in a build folder of its
own and moved into the main build; the partition's scripts are unchanged
since then apart from ``flow/common/eco.tcl``, and the one change to
``constraints/scan_links.tcl`` touches only the top's constraints).

First run, at commit 779d470: the setup step (slow corner alone) added 33
slew buffers and resized one cell, then stopped at DRT-1231 in the
router's third pass, about 35 minutes into its detailed route, on a pin of
an untouched flop::

  [ERROR DRT-1231] Pin u_read_return.u_record.g_entry\[5\].stored\[26\]$_DFF_P_/D does not have access point
  DRT-1231 on {record_addr\[18\]}: wires destroyed 1, routing again
  [ERROR DRT-1231] Pin u_read_return.u_record.g_entry\[7\].stored\[26\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 310 eco: DRT-1231 again after the named nets were destroyed

Cause, from the routed database (``routed.def`` and the access points that
``pin_access`` stores): both pins keep their one preferred access point
(D at x = 65.097 um, SE at x = 65.961 um), and no ECO cell is within 30 um.
The routed wire of ``record_addr[18]`` meets the D pin's M2 shape from the
west, with an M2 segment that ends at x = 64.980 um, while the shape starts
at 64.976 um. x = 64.980 um is gcell line 114 = 7 x 17 - 5, an edge of
the third pass's workers (7 gcells, offset by 5). The worker west of that
edge holds the wire's contact with the pin but none of its access points;
when the third pass rips it up, the router stops. The scan enable net
meets the next flop's SE pin the same way. On channel-route-6, 3,134 nets
meet some pin only inside such a worker.

The step now routes those nets again from their global routes (commit
3d9250e). Second run, from ``reports/eco_setup.txt``::

  before the setup step, extracted, slow corner
    setup worst slack -10.7 ps, tns -54.2 ps
    hold  worst slack 19.4 ps, tns 0.0 ps
  scan enable nets: 205
  scan enable nets split: 0
  cells legalized with a clear site on each side: 35
  cells added or changed: 35, nets rerouted: 65 (32 had wires)
  untouched nets meeting a pin only away from its access points: 3131, wires destroyed 3131
  detailed route markers: 0 (input 0)
  after the setup step, extracted, slow corner
    setup worst slack 6.1 ps, tns 0.0 ps
    hold  worst slack 18.8 ps, tns 0.0 ps

The route took 1 h 19 min (17,604, 1,866, 1,354, 80, 28, 25, 25, 0
violations by pass; 23.0 GB at its peak). Before the step, eleven pins
were over the 320 ps slew limit at SS, by up to 4.3 ps.

The functional hold step (fast corner alone) then ran on the setup step's
result. It started as a step that routes on its own: 7 cells added, and the
untouched nets of the third-pass rule (2,812) destroyed, for a route of
over an hour. It was stopped, and the step now leaves its cells for the
shift step's route (commit of this record)::

  before the hold step, extracted, fast corner
    setup worst slack 96.6 ps, tns 0.0 ps
    hold  worst slack 5.4 ps, tns 0.0 ps
  cells legalized with a clear site on each side: 7
  cells added or changed: 7, nets rerouted: 14 (0 had wires)
  nets left unrouted for the shift step's route: 14

The shift step (fast corner alone, the shift constraints) then routed its
own cells and the hold step's together::

  before the shift step, extracted, fast corner
    hold  worst slack -12.9 ps, tns -2520.6 ps
  cells added or changed: 945, nets rerouted: 1884 (939 had wires)
  untouched nets meeting a pin only away from its access points: 2760, wires destroyed 2760
  detailed route markers: 0 (input 0)
  after the shift step, extracted, fast corner
    hold  worst slack 8.2 ps, tns 0.0 ps

The 521 endpoints under the shift constraints are the ck_mem to ck_half
banks (``u_rd_path.hw_data`` into ``u_read_return.cross_data`` and the
like), which one clock reaches in shift mode; 945 hold buffers took them
to +8.2 ps. The route took about 1 h 20 min (16,530 violations after the
first pass, 0 after the eighth). That session, however, read
``flow/common/eco.tcl`` while the file was being edited (report lines
only), and stopped on a mangled line after writing its database, which
make then deleted. The hold and shift steps were run again from the
committed script (commit 68be05e) and repeated those figures exactly. From
``reports/eco_hold.txt`` and ``reports/eco.txt``::

  before the hold step, extracted, fast corner
    hold  worst slack 5.4 ps, tns 0.0 ps
  cells added or changed: 7, nets rerouted: 14 (0 had wires)
  nets left unrouted for the shift step's route: 14
  input nets without wires, left by the hold step: 14
  before the shift step, extracted, fast corner
    hold  worst slack -12.9 ps, tns -2520.6 ps
  cells added or changed: 945, nets rerouted: 1884 (939 had wires)
  untouched nets meeting a pin only away from its access points: 2760, wires destroyed 2760
  detailed route markers: 0 (input 0)
  after the shift step, extracted, fast corner
    setup worst slack 5689.7 ps, tns 0.0 ps
    hold  worst slack 8.2 ps, tns 0.0 ps

``make channel-views`` then wrote the fill and GDS (finish) and the three
views, each corner in a session of its own, from this database. The
sign-off of this layout is channel-signoff-8.
