top-route-4: the top globally routed on the 4.5:1 outline (exploratory)
=======================================================================

``route.tcl`` of commit 59be7a6 on top-cts-11, in a second worktree at
commit b556b24 with the constraints and clock-tree script of commits
5430d32 and 59be7a6 copied in, 8 threads, with the partition's views of
channel-signoff-3. The first session (global routing and setup repair,
both corners) ran to its end; the detailed-routing session was stopped
once for memory beside the partition's routing and started again at 16:50.
It had not finished when the session ended, so no detailed-route figure is
recorded here.

From ``reports/route.txt`` and ``logs/route.log``::

  clock nets taken off their non-default rule: 208
  after global route
    slow setup worst slack -269.9 ps, tns -859.8 ps
    slow hold  worst slack -82.0 ps, tns -21554.5 ps
    fast hold  worst slack -117.6 ps, tns -17802.6 ps
  after repair at global route
    slow setup worst slack -450.0 ps, tns -1224.2 ps
    fast setup worst slack -388.4 ps, tns -388.4 ps
  at global route, fast corner alone
    setup worst slack -296.5 ps, tns -296.5 ps
    hold  worst slack -39.6 ps, tns -20527.0 ps
  final congestion: M2 274, M4 252, M6 647, M7 1 overflows (total 1,174)

Global routing does not converge on the 4.5:1 outline: M6 carries the
outer partitions' center-side buses over the inner ones, as the plan's
open pin-band item expects. The setup misses after repair are few
endpoints (the fast corner's tns equals its worst slack); a timing report
on the placement estimate of the same database puts lockup latches, whose
scan links into ck_half flops and partition scan inputs are now timed in
the functional mode, among the worst paths. Neither is resolved here.
