top-signoff-3: sign-off checks on top-route-10 before its ECO (partial)
=======================================================================

The first sign-off figures of a top on the 4.5:1 outline. Not from make:
``flow/lamprey_ecc/finish.tcl`` with ``routed.odb`` read in place of
``eco.odb`` (a scratch copy), so the layout is top-route-10's routed top
with fill and its GDS, before any ECO. Then, at commit e9bb331 with the
lockup latches not yet listed::

  signoff run signoff/lamprey_ecc.toml -j 6 --only equiv,rtl,gatesim,structure,crossings,placement,
    macros,grid,routing,antenna,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

drc, power, mutants, coverage and the project checks were left out, and
the run was not recorded in ``runs/signoff.csv``. It took 52 minutes
beside the top's ECO route, most of it in the clocks check.

==========  =======  ============================================================================
check       result   figure
==========  =======  ============================================================================
gatesim     pass     24 of 25 items; the 25th asks to remove the pending row, which no longer fails
lvs         pass     7 of 8 items; the 8th asks to remove the pending row (the tap master fix holds)
grid        pass     7 of 7
placement   pass     4 of 4
macros      pass     19 of 19
crossings   pass     3 of 3
corners     pass     11 of 11
parasitics  pass     3 of 3
antenna     n/a      the kit has no antenna rules
structure   fail     64 lockup latches not listed under ``[[allow]]`` (listed since)
equiv       open     48 of 7,064 partition inputs differ: ``scan_in`` of u_channel1 to u_channel3,
                     each fed through a lockup latch
rtl         open     the same 48 inputs, and ``u_scrub_sched.scrub_force[1]`` undecided
slack       open     setup met in both modes at every corner; hold func FF -38.0 ps (4,316 of
                     15,456 endpoints, mc0_wr_data into u_channel0), shift SS -126.1 ps (191),
                     shift FF -105.1 ps (3,732)
electrical  open     466 data pins over 320 ps of slew at SS before the ECO's slew repair;
                     ``lockup_u_channel1_15/Q`` and one gate over their capacitance
ir          open     VDD 14.5% (102 mV at hold15855, 56.6 / 3.0 um), VSS within 2.25%
==========  =======  ============================================================================

The rest of the run, after 52 minutes::

  PASS  exceptions   3 of 3      PASS  constrained  19 of 19
  PASS  sdc          21 of 21    PASS  routing      6 of 6
  OPEN  clocks       12 of 16: clock-pin slew 323.7 ps at TT against 60 ps on 71 of 8,361 pins
        (u_cfg_regs.packet[232], a packet gate's long leaf net); port-register skew at ck_mem
        52.6 ps at SS and 41.7 ps at TT against 41.65 ps (u_reset_mem.clear_copy[0])
  SIGNOFF FAIL lamprey_ecc (not signed off): 10 passed; failed: gatesim, structure, lvs;
        open: equiv, rtl, ir, slack, clocks, electrical

gatesim and LVS fail only on their pending rows, which no longer match a
miss and have been removed; structure fails on the latches, since listed.

The VDD drop lies in the 3 um strip between the core's south edge and the
partitions: 1,894 VDD pins read under 0.69 V, all at y < 5 um, under
every partition (worst under u_channel0 at x 20 to 80 um). The strip holds
port buffers and the clock stage's hold buffers. Why its rails are fed so
poorly was not traced.

A second partial run (``--only equiv,rtl,structure`` into a scratch
folder) with the latches under ``[[allow]]`` passed structure (7 of 7).
Listing the partitions' scan inputs under ``[[inserted]]`` in the same
run failed at once (``u_channel*/scan_in* matches no port of the final
netlist``): that table takes the top's own ports only, so the entry was
not kept, and equiv and rtl stay open until the lockup latches between
partitions are in the RTL or the chains reach each partition's scan input
as the RTL does.

Own checks on the same layouts
------------------------------

``make own-flat-timing own-crossing-skew own-clock-skew-insertion`` on
this run's exports and channel-signoff-10's, flat across both levels::

  flat_timing  func SS  setup -70.0 ps (tns -2.3 ns)   hold   -6.0 ps
               func FF  setup +48.6 ps                 hold  -42.2 ps (tns -14.6 ns)
               shift SS setup +768.9 ps                hold -126.0 ps
               shift FF setup +797.6 ps                hold -105.1 ps
  crossing_skew  143 pair-corners over 80 ps, up to 309.5 ps
  clock_skew     ck_mem 621.5 ps SS (divider flop at 48.0 ps counted), ck_half 131.8 ps SS, 133.9 ps FF, ck_qtr 32.5 ps
  insertion      ck_mem latest 669.5 ps SS (mean 599.2), ck_half 693.1 ps, ck_qtr 611.1 ps

The worst flat setup path lies inside u_channel1: ``u_pending_port.slot_index[0]``
clocked by ck_half at 686.2 ps into ``copy_data[234]`` clocked by ck_mem at
572.9 ps, a skew between the two clocks at an inner partition that the
partition's own sign-off, from its pins, does not see. Every one of the 143
crossing-skew misses is a scan link through a lockup latch (the worst,
``lockup_u_channel3_0`` into ``u_scrub_sched.scrub_addr[10]``); no functional
crossing pair is over 80 ps, against 126.7 ps on the 4.12:1 layouts. The
script counts the lockup latches' links as crossings; whether it should
was not settled here. ck_half and ck_qtr meet their 710 ps insertion,
and ck_mem misses its 590 ps on the top's gated ``u_pw_store0`` request
branch.

``make own-vt-mix own-utilization`` on the same databases: SLVT 6.1% of
the partition's 61,521 cells, 5.5% of the top's 44,105 and 6.0% of the
whole block's 290,189 (limit 25%); the center slot at 52.0% at the start
and after placement, 53.1% in the final layout. Both pass.

``make own-scan-shift`` passed on the partition's final netlist (every
chain shifts as described) and was stopped, by a 25-minute limit given on
the command line, while Verilator was still building the top's flat
netlist (the check's own limit is an hour). The top's chains were not
simulated.
