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
the run was not recorded in ``runs/signoff.csv``. It took 20 minutes
beside the top's ECO route. The verdict of such a run is SIGNOFF PARTIAL.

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

clocks, sdc, constrained, exceptions and routing had not reported when
this record was written.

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
