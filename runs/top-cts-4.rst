top-cts-4: clock trees on the routed partition's views, hold repaired
=====================================================================

``make top-cts`` on top-place-4 with the routed partition's final views
(channel-route-3; latency at the slow corner 295.8 ps on ck_mem and 320.2
ps on ck_half, 189.7 and 195.3 ps at the fast corner), on 8 threads.

Changes from top-cts-3
----------------------

* The feeds to the partition clock pins stand on free ground: one BUFx24 in
  the entry channel at the slot's south corner on the partition's side, and
  for an outer partition a second one in the channel between it and the
  inner partition, at the height of the south band. In top-cts-3 they were
  placed every 60 um on the straight line, which ran under the south SRAM
  row, and legalizing moved them up to 80 um away.
* The buffer at the root that drives the four feeds is kept in the clock
  root's fence. Legalized among the spine's logic it went 78 um north, and
  the root mux drove that wire.
* Hold is repaired at the fast corner alone, capped at a fifth of the cells,
  now that the port bands have room and the logic stays in the slot.

Figures
-------

From ``reports/cts.txt`` (slow corner unless named)::

  ck_mem  pin u_channel1 413.9 ps, u_channel0 475.7 ps after the tree (top-cts-3: 448.9, 542.4)
  after setup repair
    ck_mem  registers insertion 813.1 ps, earliest 597.4, latest 886.1, 5303 registers
    ck_mem  partition flops from 811.8 to 833.1 ps
    ck_half registers insertion 826.5 ps, earliest 801.6, latest 981.6, 2480 registers
    ck_half partition flops from 818.3 to 832.5 ps
    ck_qtr  registers insertion 822.2 ps, skew 36.0 ps, 434 registers
  before hold repair, fast corner alone
    setup worst slack 170.7 ps
    hold  worst slack -133.7 ps, tns -43373.3 ps
  after hold repair, fast corner alone
    hold  worst slack 2.3 ps, tns 0.0 ps
  placed cells 42912 (6,648 hold buffers, all legalized)

Diagnosis
---------

Hold now closes in the estimate, and every buffer found room. Two things
remain. First, the insertion delay is still about 815 ps against the
specification's 590 ps. The partition's own latency is about 300 ps, and the
feeds take 410 to 480 ps to its pins: the root path alone (scan mux,
the matched delay's BUFx2, a wire buffer and the matched mux, an AO22x2
driving the tree's root buffers 78 um away) takes about 240 ps before the
feed's first BUFx24, and each station about 90 ps. The top's registers are
delayed to the partitions' flops. The four ``channel_half_phase`` flops,
which stand by their partitions, and a few gated ck_half branches spread the
top's own skew (ck_mem 597 to 886 ps, ck_half 802 to 982 ps).

Second, the ``div_sync`` register that top-cts-3 called for misses setup
into the divider by 157 ps in the two-corner session::

  u_clock_root.div_sync_seen$_DFF_P_ (clock 872.9 ps) -> u_clock_root.qtr_level$_SDFFE_PP0N_ (clock 41.2 ps + 833)
  -157.0 ps

A register at the tree's end launches too late for the divider at the root
in the next cycle, whatever the logic between. The next run hangs the
register on a branch of its own from the root, delayed to the middle of the
window that both its port budget and the divider leave (about 530 ps at
the slow corner), and lets the hold session pad its paths into the next
cycle's registers.
