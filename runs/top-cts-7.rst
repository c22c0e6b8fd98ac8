top-cts-7: clock gates tapped earlier in their parent trees (rejected)
======================================================================

As top-cts-6, with one added step after the tree builder: each clock gate
whose registers came more than 20 ps after their clock's median at SS was
moved up its parent tree's buffers to the net whose arrival best made up
the difference (two passes, 25 gates moved in the first). Run with the
stage stopped after the step (``TOP_CTS_TREE_ONLY``).

=============================== ============== ==============
After the tree builder, SS      top-cts-6      top-cts-7
=============================== ============== ==============
ck_mem registers, mean          469.6 ps       560.7 ps
ck_mem registers, earliest      195.8 ps       331.2 ps
ck_mem registers, latest        724.9 ps       695.9 ps
u_channel1 ck_mem pin           319.9 ps       463.1 ps
u_channel0 ck_mem pin           401.5 ps       544.7 ps
=============================== ============== ==============

Most gates climbed to the root driver's net, whose added wire slowed the
root and with it the partition feeds and every ungated register. The
latest registers did not move, because they are not gated: a read of the
register arrivals showed the late tail led by ``u_scrub_sched.scrub_addr``
flops in the plain channels and bands beside the outer partitions, up to
890 ps, about 250 um from the root. The step was taken out. The next run
(top-cts-8) clocks the registers outside the slot from the partition feed
that passes them.

top-cts-8: registers outside the slot on the partition feeds (rejected)
-----------------------------------------------------------------------

As top-cts-6, with the root nets' loads outside the slot moved before the
tree builder to a BUFx12 at their center, fed from the net that reaches
the nearest partition's clock pin. Only 45 loads were on the root nets
there (1 on each ck_mem feed, 19 and 22 on the inner ck_half feeds); the
rest hang behind clock gates placed at their registers' center inside the
slot. The branches to those few loads loaded the feeds with long wires::

  u_channel1 ck_mem pin  475.7 ps (top-cts-6: 319.9 ps)
  u_channel0 ck_mem pin  547.2 ps (top-cts-6: 401.5 ps)
  ck_mem registers: mean 501.1 ps, earliest 233.0 ps, latest 652.2 ps

The run was stopped in its trim step (3,422 trim buffers) and the step was
taken out. The register tree's spread, about 200 to 700 ps at SS with the
late end behind the clock gates and in the bands, stays the cause of the
insertion miss; a tree for the top's registers designed by region (a
spine with a subtree per region, each gate's branch compensated) is the
next attempt, not yet made.
