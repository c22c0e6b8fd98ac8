top-signoff-1: the top's first full sign-off run, and the own scripts on both final layouts
===========================================================================================

``make signoff-lamprey_ecc`` (``signoff run signoff/lamprey_ecc.toml -j 8
--record``) on top-route-3's ``final.odb`` and ``final.gds``, with the
routed partition (channel-route-3) as its macro, then ``make own-checks``
on both levels' exports.

Verdict::

  SIGNOFF FAIL lamprey_ecc (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, ir, lvs,
  slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, structure, design, bench, coverage, placement, grid,
parasitics, corners, power (183.6 mW), mutants, macros, routing, drc (256 of
1,278 windows drawn), exceptions, constrained, sdc, goals. The run took
47 minutes, most of it in drc.

The failures, with what was done about each:

* crossings: the shift mode's reset entry matched nothing, because signoff
  searches no crossing in shift. The entry is removed; ``--only crossings``
  then passes.
* levels: the partition's run predates the ``div_sync`` change in
  ``rtl/top/clock_root.sv``, which its gate-level runs read. The partition
  is run again.
* gatesim, equiv, rtl, ir, lvs, slack, clocks, electrical: listed in
  ``signoff/pending`` with their figures::

    gatesim    write_path.sv:117 (write_word_stable) fires at time 0 in every run, ones included
    equiv, rtl 18 of 7064 macro inputs differ: u_channel2/scan_in[0..15], u_channel0/scan_in[0], [2]
    slack      hold/func/FF -0.15016 ns, 5716 of 23504 endpoints; output_setup/func/SS -0.080771 ns
    clocks     slew/func/TT 433.41 ps (at most 60), 57 of 8219 pins; port_skew ck_mem 0.29803 ns (div_sync register)
    electrical slew/func/SS 286 pins over, worst 0.5943 ns; ck_shift has no port buffer
    ir         VDD 2.8353 %, VSS 4.8217 % (at most 2.25)
    lvs        1184 n-wells reach no tap

Own scripts (``make own-checks``), from ``build/own_checks.out``::

  flat_timing    func SS setup -128.5 ps, hold -148.4 ps; func FF setup +69.8 ps, hold -137.9 ps;
                 shift SS hold -246.1 ps, shift FF hold -159.8 ps (setup met in shift)    FAIL
  crossing_skew  ck_half to ck_mem up to 125.1 ps SS, ck_mem to ck_half up to 126.7 ps SS (80 allowed);
                 ck_mem and ck_qtr pairs within 74.9 ps                                     FAIL
  skew           ck_mem 955.3 ps SS (from the divider's flops at the root), ck_half 255.7 ps,
                 ck_qtr 39.2 ps (100 allowed)                                                FAIL
  insertion      ck_mem latest 1000.0 ps SS (590 allowed), ck_half 1114.9 ps, ck_qtr 888.4 ps
                 (710 allowed); at FF ck_half 698.8 ps and ck_qtr 512.1 ps pass              FAIL
  utilization    partition core 52.0% at the start, 59.0% final; center slot 52.0%, 53.5% final  PASS
  vt_mix         SLVT 5.0% of the partition's 61,805 cells, 3.4% of the top's 43,075         PASS
  clock_slew     no SDC sets a clock-path slew limit, so sign-off's clock-pin check stands   PASS
  fourstate      33 of 33 control outputs known after reset                                  PASS
  scan_shift     16 chains of the partition and 16 of the top (up to 4,050 flops) shift      PASS

Second run (top-signoff-2), after both fixes, same layout, ``-j 10``, 47 minutes::

  SIGNOFF OPEN lamprey_ecc (not signed off): 20 passed; open: gatesim, equiv, rtl, ir, lvs, slack,
  clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` is open because the partition's own run (channel-signoff-2) is
OPEN. Every miss is listed in ``signoff/pending``.
