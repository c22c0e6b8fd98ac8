top-eco-2: the top's ECO on top-route-10, hold repaired with the kit's delay cells
==================================================================================

``make top-eco TOP_PARTITION_DB=build/lamprey_channel/final.odb`` in the
main build, 8 threads, on top-route-10's routed database and the
partition views of channel-eco-10. The chain stopped three times before it
went through. Each stop was read, fixed in ``flow/common/eco.tcl`` or
``mk/top.mk``, and the stage that changed was run again.

Setup step (slow corner alone), from ``reports/eco_setup.txt``::

  before the setup step, extracted: setup 0.0 ps, hold -126.0 ps (tns -1,508.1 ps)
  repair_design: 996 slew and 2 capacitance violations, 442 buffers in 730 nets, 314 cells resized
  repair_timing: 64 endpoints within the 5 ps margin, not all repaired (lockup_u_channel2_9/D)
  cells added or changed: 756, nets rerouted: 1,491

Stops and fixes
---------------

=====================================  ==========================================  ==============================================
stop                                   cause                                       fix
=====================================  ==========================================  ==============================================
hold step, RSZ-0060 at 11,498 buffers  5,354 endpoints at FF, -105.1 ps, tns       the cap raised to 50% of the cells (913c396)
(-28.0 ps, tns -6.9 ns left)           -67.9 ns; the resizer's cap is 20%
hold step, DPL-0036 on 1,524 cells     13,820 buffers; most on the memory          the kit's HB delay cells freed for hold repair
                                       controllers' inputs, in the 4.6 um strip    and no clear site around new cells: 5,517
                                       north of the partitions (239 of 491 um2     cells, legalized with no other cell moved
                                       filled over u_channel0)                     (779147c)
shift step, DPL-0036 on 89 cells       765 shift-hold buffers; the 3 um strip      legalize again with every cell free after a
                                       south of u_channel0 is full                 DPL-0036: 1,204 cells move (e9bb331)
=====================================  ==========================================  ==============================================

Why the top needs so many hold buffers
--------------------------------------

Sessions with one corner alone on a copy of ``routed.odb`` and
``routed.spef``, the SDC read after the parasitics, before the ECO::

  func SS   hold  -6.0 ps, tns   -39.9 ps   (SRAM u_park_store1 row_data)
  func FF   hold -38.0 ps, tns  -65.5 ns    (mc0_wr_data ports into u_channel0)
  shift SS  hold -126.0 ps, tns  -5.8 ns
  shift FF  hold -105.1 ps, tns -58.2 ns

The clock arrivals at the top's register clock pins at SS (late, with the
5% OCV derate), leaf net by leaf net:

=========================  =======================  =======================
tree                       clock-stage estimate     routed
=========================  =======================  =======================
ck_mem ungated registers   582 to 688 ps            576 to 690 ps
u_pw_store0 request gate   602 to 641 ps            635 to 713 ps
ck_half ungated registers  613 to 694 ps            604 to 682 ps
ck_half band heads         656 to 676 ps            688 to 726 ps
u_cfg_regs packet gates    617 to 674 ps            609 to 715 ps
=========================  =======================  =======================

Routed and estimated leaf nets agree within 3 ps on average. The spread
is the clock stage's own, and a few long nets add to it: the ck_half
feeds and band heads (+20 to +47 ps), ``sram_fed`` (+32 ps), the outer
partitions' last hops and one packet-gate leaf (+51 ps). At FF the
partitions' flops come later against the top's registers than at SS,
where the stage balanced them, so every memory-controller and PHY input
into an outer partition misses hold by up to 38 ps. In shift mode the
ck_mem branch carries the matched delay that the divided branches skip,
and the worst shift path (``u_pw_store3.request_data[236]`` to
``request_addr[1]/SI``) launches at 528.0 ps on the ck_mem gate branch and
captures at 722.4 ps on a register leaf behind two long-wire repeaters.

The route
---------

The shift step's detailed route (8 threads, 24 to 26 GB) started from
12,400 nets left unrouted by the three steps, 2,550 untouched nets whose
wires met a pin away from its access points, and the nets of the 1,204
cells that the second legalization moved. It stopped once at DRT-1231 on
``u_ras_out.u_collect.queue_type[0]/D``, whose net was destroyed, and
started again as the script provides. Its violations by pass::

  38,541  7,604  5,877  4,302  4,023  3,929  3,798  3,642  3,585  3,568

about 42 minutes for each of the first two passes and 8 to 15 for the
later ones. The full route of the same top (top-route-10) went from
19,320 to 0 in eight passes. After the tenth pass (3 h 10 min into the
step) the route was stopped by hand, since it was no longer converging.
What is left are mostly shorts and end-of-line spacing on M2 and M4
(1,170 and 526 shorts), in the strips beside the partitions, where the
delay cells stand without a clear site. No ECO database was written, and
the top's ECO, finish and sign-off have still not run on a repaired top.

Not measured: setup at SS after the hold steps (their new nets had no
parasitics), and hold after the route.

Next
----

The hold that this ECO repairs is made by the clock stage, and the
strips beside the partitions (4.6 um north, 3 um south) have no room for
it. Two causes are measured. The clock stage balances the partitions' flops
with the top's registers at SS, and at FF the partitions' flops then
clock 24 to 57 ps after the top's registers' mean (reports/cts.txt), so
every input from the ports into a partition misses hold at FF. Whether the
top's LVT delay buffers, which the balance adds, account for it was not
measured. The ck_mem branch carries the matched delay in shift mode, which
the divided branches skip. Both belong in the clock stage (top-cts-15),
or in the partitions' own input hold, not in the top's ECO.
