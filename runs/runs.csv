run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
channel-cts-1,lamprey_channel,cts,,,-26.3,,,69157,10145.7,chains stitched by location; 11435 hold buffers
channel-cts-2,lamprey_channel,cts,-55.9,-169.7,-8.4,,,62250,9608.4,chains reordered by clock leaf; pw_rd_valid drives a clock gate enable from its pin
channel-cts-3,lamprey_channel,cts,-56.2,-128.1,-8.4,0,,60829,9426.5,scan_en buffer tree built before global route; 5468 hold buffers
channel-place-3,lamprey_channel,place,27.7,0,,,,53413,8647.6,16 pending-write entries; 162 um tall
channel-place-4,lamprey_channel,place,-1.6,-1.6,,,,53216,8619.6,CI at 8f500af; patrol and reset fixes in
top-place-1,lamprey_ecc,place,91.1,0,,,,35397,,park and RAS paths retimed; ck_half +292.7 ck_qtr +226.6
top-place-2,lamprey_ecc,place,109.6,0,,,,35619,,CI at 8f500af; ck_half +292.1 ck_qtr +230.3
channel-route-1,lamprey_channel,grt,-58.1,-158.4,-10.4,0,4264,,,stopped by an outside signal in the third detailed route pass
channel-route-2,lamprey_channel,grt,,,,1115,,60669,,M2 0.5 M3 0.35 M4-M5 0.2 adjustment overflowed at the east edge
channel-cts-4,lamprey_channel,cts,-52.6,-83.2,-5.6,,,60669,,pw_rd_valid drives a clock gate enable from its port
channel-cts-5,lamprey_channel,cts,-10.5,-446.8,-6.6,,,60923,,read_data loads every cycle without a clock gate
top-stitch-1,lamprey_ecc,stitch,73.9,0,-71.2,,,35536,,ideal clocks on early partition views; divider flops left out of the chains
top-cts-1,lamprey_ecc,cts,,,,,,,,tree builder's own balancing; ck_mem insertion 1336 ps and skew 512 ps; stopped before repair
top-cts-2,lamprey_ecc,cts,,,,,,,,builder's balancing off; an ICGx1 at 1084 ps slew; ck_mem skew 1418 ps; stopped before repair
top-cts-3,lamprey_ecc,cts,-495.2,-989.5,-75.7,,,38153,,insertion 901 ps slow; div_sync into the divider misses setup; 12851 hold buffers then DPL-0036 in the port bands
channel-route-3,lamprey_channel,route,-64.2,-741.9,-14.0,55,0,60923,,routed on 8 threads; 0 markers after 12 passes; fillers of each Vt
channel-place-5,lamprey_channel,place,20.1,0,,,,53622,8666.6,frozen RTL; read_data without a clock gate
top-place-3,lamprey_ecc,place,-24.3,,,,,35536,,CI at db3ce56; ck_half +294.7 ck_qtr +171.3; slot 51.8%
top-route-1,lamprey_ecc,grt,,,,,,38153,,50 extra iterations allowed; stopped after 13 in global routing
top-route-2,lamprey_ecc,grt,,,,,,38153,,10 extra iterations allowed; still in global routing after 45 minutes and stopped
top-place-4,lamprey_ecc,place,-69.6,,,,,34491,,logic kept in the slot; ck_mem -38.7 ck_qtr +252.6; slot 52.6%
top-cts-4,lamprey_ecc,cts,-157.0,,2.3,,,42912,,feeds on free ground; 6648 hold buffers at the fast corner alone; div_sync register at the tree's end misses into the divider
top-cts-5,lamprey_ecc,cts,-19.3,-19.3,2.3,,,42810,,div_sync register on its own branch at 527.6 ps slow; insertion about 825 ps
channel-eco-1,lamprey_channel,eco,,,,,,,,repairs estimated at +5.0 ps setup; detailed routing stopped at DRT-1231 on an untouched scan enable pin
top-route-3,lamprey_ecc,route,-80.8,-709.6,-150.2,591,0,43075,,0 markers after 6 passes; hold not repaired after routing (tns -275467 ps at FF)
top-signoff-1,lamprey_ecc,signoff,-80.8,,-190.5,,,43075,,"SIGNOFF FAIL: 19 passed; crossings and levels fixed after, the rest in signoff/pending"
top-signoff-2,lamprey_ecc,signoff,-80.8,,-190.5,,,43075,,SIGNOFF OPEN: 20 passed; every miss in signoff/pending
top-place-5,lamprey_ecc,place,0.1,,,,,36557,,4.5:1 outline 743.4 x 164.2 um on the partition's placement abstract; ck_half +304.1 ck_qtr +249.7; slot 52.7%
top-cts-6,lamprey_ecc,cts,-187.5,-1044.5,4.8,,,48942,,sized clock root 112 ps at SS; lockup latches; div_sync on the ordinary tree; insertion about 780 ps after 4205 trim buffers
top-cts-7,lamprey_ecc,cts,,,,,,,,clock gates tapped earlier in their parent trees: root and feeds slower; rejected
top-cts-8,lamprey_ecc,cts,,,,,,,,registers outside the slot on the partition feeds: feeds 150 ps slower; stopped and rejected
channel-eco-2,lamprey_channel,eco,,,,,,,,scan enable nets kept; detailed routing stopped at DRT-1231 on the same untouched scan enable pin
top-cts-9,lamprey_ecc,cts,-202.7,-8136.3,,,,52986,,rebuilt partition's views; insertion about 830 ps; balance chain of 270 ps at each partition pin waits for the top's register tree
top-place-5b,lamprey_ecc,place,-2.4,,,,,36657,,partition abstract 107.73 um wide; die 743.85 x 164.16 um 4.53:1; new grid and bump file
channel-place-6,lamprey_channel,place,21.5,0,,,,53478,8645.3,4.5:1 outline 107.73 x 154.44 um; SLVT clock trees 286.2 and 292.6 ps
ci-16f9a5b,both,ci,,,,,,,,passed on a clean clone in about 28 minutes; 4.5:1 outline
channel-route-4,lamprey_channel,route,-49.0,-681.9,-23.0,52,0,,,4.5:1 outline; 0 markers after 7 passes in 77 minutes on 8 threads
top-grid-1,lamprey_ecc,ir,,,,,,,,new M8/M9 mesh and bump checkerboard on top-route-3: signoff ir VDD 1.78% VSS 1.84% against 2.25%
channel-eco-3,lamprey_channel,eco,-125.8,-2059.4,-13.9,,1253,,,incremental route stopped at DRT-1231; full reroute without global routes left 1253 markers; rejected
channel-eco-4,lamprey_channel,eco,,,,,,,,every scan flop dont-touch; same repairs; DRT-1231 on the same pin; stage fails
channel-signoff-3,lamprey_channel,signoff,-72.8,,-46.8,,,,9361.9,SIGNOFF FAIL: 20 passed; gatesim and rtl rows removed; constrained and record failed; routed database without ECO
ci-2dd9b80,both,ci,,,,,,,,passed on a clean clone in about 20 minutes
ci-165bd57,both,ci,,,,,,,,passed on a clean clone in about 23 minutes
gatesim-top-1,lamprey_ecc,gatesim,,,,,,,,synthesized netlist of 1d5ff52 passes 22 items; old top-route-3 final netlist fails reset_mem and reset_qtr on faults fixed since
channel-eco-5,lamprey_channel,eco,-154.2,-1903.0,,,1078,,,per-corner setup step; DRT-1231 on the named SE net passed by destroying its wires; reroute stuck at 1078 markers (clock nets vs rails on M1/M2); rejected
top-cts-10,lamprey_ecc,cts,-68.6,-252.6,-19.7,,,48495,,root nets were skipped by the tree builder (CTS-0105); heads marked as netlist cells and balancing by branch; ck_mem 593 ps top / 610-621 ps partition flops at SS (estimate); GR skew 97-117 ps; clock-pin slew ~200 ps on outer ck_mem pins and lockups
top-cts-11,lamprey_ecc,cts,-3.9,-3.9,-32.8,,,48684,,top-cts-10's tree on the 1d5ff52 netlist; ck_mem 585 ps top / 618-635 ps partition flops SS (estimate); skew 139 ps; div_sync +68 ps
top-place-6,lamprey_ecc,place,-2.4,,,,,36562,,1d5ff52 netlist on the fixed outline figures; die 743.85 x 164.16 um unchanged; slot 52.7%
channel-route-5,lamprey_channel,route,-14.7,-112.5,-13.7,0,0,,,"derived pw_rd and scan_out budgets, scan links between domains timed, slew margin 20%; no GR overflow; 0 markers; 6 threads"
ci-5fda627,both,ci,,,,,,,,passed on a clean clone in 28.5 minutes with bench-cases
channel-signoff-4,lamprey_channel,signoff,-14.7,,-47.1,,,,9300.9,"23 passed; constrained and clocks pass (stale rows removed); open slack (setup -14.7, shift hold -46.9), electrical (19 SE pins), record; routed database without ECO"
ci-35d9eb8,both,ci,,,,,,,,passed on a clean clone in 29.6 minutes
top-route-4,lamprey_ecc,route,-450.0,-1224.2,-82.0,1174,,,,exploratory; GR overflow 1174 (M6 647) on the 4.5:1 outline; setup repair at GR worsened to -450 ps on a few endpoints; detailed route not finished
channel-eco-6,lamprey_channel,eco,5.1,0.0,7.1,,0,,,setup step at SS (81 cells) then hold step at FF (1002 buffers) on channel-route-5; both routes 0 markers; about 45 min each
channel-signoff-5,lamprey_channel,signoff,-50.5,,-42.6,,,,9377.0,"25 passed; recorded; open slack (scan_in to ck_half SI setup -50.5 after hold buffers; shift hold on hw_data banks and pw_rd_data), electrical (19 SE pins on one net); record row stale"
top-route-5,lamprey_ecc,route,-220.3,-599.3,-106.4,1403,,,,exploratory; pin bands on a patched abstract; clock NDRs kept; GR counts half of M6 over a block (about 870 tracks against 949 nets); detailed route not run
ci-26358c8,both,ci,,,,,,,,passed on a clean clone in 26.8 minutes; earlier runs of a034b67 (flow check: an empty partition-input query) and of 33900e6 (collision with an orphaned run in the same folder) failed
channel-eco-7,lamprey_channel,eco,5.5,0.0,5.8,,0,,,setup step with the SE split (SS) then shift-hold step (FF) on channel-eco-6; a first shift step with a zero pw_rd minimum stalled at about 900 markers at the east edge and was stopped
channel-signoff-6,lamprey_channel,signoff,5.4,,3.1,,,,9437.5,every check passes; slack and electrical fail only on stale pending rows (removed); recorded; old pin layout (no bands)
channel-signoff-7,lamprey_channel,signoff,5.4,,3.1,,,,9437.5,SIGNOFF PASS (28 passed) on channel-eco-7 with the stale rows removed; old pin layout; not from a clean make
ci-7b8288b,both,ci,,,,,,,,passed on a clean clone in about 30 minutes beside the top's detailed route
top-route-6,lamprey_ecc,route,0.0,0.0,-67.8,1530,274,48172,,signed-off partition (old pins); clock NDRs off (TOP_CLOCK_NDR=off) after GRT-0273 with them kept; setup met at GR; detailed route stopped at pass 16 (274 markers: north-edge strap shorts and a south port-band hotspot)
top-place-8,lamprey_ecc,place,119.7,,,122,,35906,,trial on the banded partition's clock-stage abstract: repeaters kept out of the strips gave 209 GR overflows against 122 with them free; rejected
top-route-7,lamprey_ecc,route,1.1,0.0,,83,,,,"trial on the banded partition's clock-stage abstract: clock NDRs kept, no GRT-0273, GR overflow 83 (M6 34) against 1,403 on a patched abstract; stopped in repair at GR"
ci-d3045e7,both,ci,,,,,,,,passed on a clean clone in about 31 minutes beside the partition's detailed route
channel-route-6,lamprey_channel,route,-10.7,-54.2,5.6,0,0,60193,,"first make build with the pin bands (separate build folder, commit 014ffbd); routed with no marker; ECO, views and sign-off not run"
ci-592bcdc,both,ci,,,,,,,,passed on a clean clone in about 29 minutes
top-route-8,lamprey_ecc,route,,,,125,0,40057,,trial on channel-route-6's routed abstract (its slow model for both corners); clock NDRs kept; first top routed with no marker on the 4.5:1 outline (4 threads; 2 h 04 min); timing not the design's
ci-444610a,both,ci,,,,,,,,passed on a clean clone in about 31 minutes beside the partition's ECO route
channel-eco-8,lamprey_channel,eco,6.1,0.0,8.2,,0,,,by make on channel-route-6 (pin bands): setup step (SS) then hold and shift in one route (FF); DRT-1231 passed by rerouting nets that meet a pin only away from its access points (about 3000 a step); about 1 h 20 min a route
channel-signoff-8,lamprey_channel,signoff,-17.5,,8.2,,,,9497.0,SIGNOFF FAIL (25 passed): one setup endpoint at func SS (rst_mem_n through hold buffers) and clock-pin slew at TT on 6 pins; first sign-off of the partition built by make with the pin bands
top-eco-1,lamprey_ecc,eco,0.0,0.0,-125.3,,,,,trial on top-route-8 with channel-eco-8's views: SS setup met and SS hold -125.3 ps before the setup step (731 cells changed); route cut by the end of the session
ci-4a6b9cf,both,ci,,,,,,,,passed on a clean clone in about 29 minutes
ci-aad7a83,both,ci,,,,,,,,passed on a clean clone in about 39 minutes on a replaced machine (empty build folder)
top-cts-12,lamprey_ecc,cts,0.0,,-24.8,,,47521,,"exploratory on the partition's clock-stage abstract (slow model at both corners); ck_mem 531.5 ps at the top's registers, skew 120.1 ps; the model's partition tree latency is about 80 ps under the partition's own report"
ci-db6e49a,both,ci,,,,,,,,passed on a clean clone in about 40 minutes
channel-route-7,lamprey_channel,route,-10.7,-54.2,5.6,0,0,60193,,make rebuild on a replaced machine; repeats channel-route-6 to the figure; clock-pin slew up to 89.5 ps at TT on clknet_2_0_0_u_command_path.pin_clk (leaf buffers 20 to 60 um from their registers)
top-route-9,lamprey_ecc,route,0.0,0.0,-85.6,1121,,47617,,"trial on channel-route-7's routed views one corner a session (4 threads); 10095 hold buffers at the clock stage; GR overflow 1121 (M6 590), cause against top-route-8 not traced; stopped before detailed routing"
channel-eco-9,lamprey_channel,eco,,,5.1,,0,,,one detailed route for all three steps (1 h 24 min); shift-mode resets constant; two clock leaf buffers of u_command_path.pin_clk moved to their registers; TT clock-pin slew 45.8 ps worst
channel-signoff-9,lamprey_channel,signoff,-17.9,,5.1,,,,9495.0,SIGNOFF FAIL (23 passed): clocks now pass (leaf buffers moved); setup -17.9 ps at rst_mem_n (one ECO hold buffer on three from the clock stage); lvs/routing/parasitics on 41 new nets of the setup and hold steps that the one ECO route left unrouted (no guides)
ci-e63e18a,both,ci,,,,,,,,passed on a clean clone in about 48 minutes beside the partition's sign-off
top-cts-13,lamprey_ecc,cts,0.0,0.0,4.6,193,,43363,,trial on top-route-9 stitched top; clock-network nets typed CLOCK before each estimate; 5841 hold buffers at FF alone (10095 before) to +4.6 ps; GR overflow 193 (1121 before)
channel-eco-10,lamprey_channel,eco,,,5.5,,0,,,new nets made again in the routing session (all routed); hold step loads slow and fast so rst_mem_n gets no ECO hold buffer; one DR 1 h 45 min
channel-signoff-10,lamprey_channel,signoff,3.1,,5.5,,,,9494.9,SIGNOFF PASS (27 passed) on the partition built by make; rst_mem_n setup +9.4 ps at SS
top-cts-14,lamprey_ecc,cts,,,5.0,,,43499,,trial: divided clocks timed from the divider cells (report_dcalc per corner); matched delay HB4xp67 on them puts ck_mem at 594 ps SS (over 590); not adopted
top-route-10,lamprey_ecc,route,0.0,0.0,-31.1,146,0,44105,,make chain on the partition final views; CLOCK-typed clock network; 6101 hold buffers at the clock stage to +5.0 ps; GR overflow 146; FF-alone hold at GR -31.1 ps tns -59.8 ns; detailed route 0 markers (1 h 54 min at 8 threads)
ci-88677f9,both,ci,,,,,,,,passed on a clean clone in about 44 minutes beside the top run
ci-e9bb331,both,ci,,,,,,,,passed on a clean clone in about 42 minutes beside the top's ECO route
top-cts-15,lamprey_ecc,cts,0.0,,-50.0,101,,,,"trials judged at GR: BUFx24 beside each partition clock pin (pins' spread 40 to 6.5 ps, overflow 237 to 101, 5253 hold buffers) but worst FF hold -50.0 ps; GR-judged stage and regional heads did not help; not adopted"
top-eco-2,lamprey_ecc,eco,,,,,3568,,,ECO on top-route-10: hold repair with 5517 HB delay cells (13820 buffers did not fit) and 765 shift-hold buffers; legalized without clear sites; detailed route stopped after ten passes at 3568 violations (from 38541)
top-signoff-3,lamprey_ecc,signoff,0.0,,-126.1,,,,6470.5,partial run on top-route-10 before its ECO: 10 checks pass and gatesim and lvs pass but for stale pending rows; setup met; hold func FF -38.0 shift SS -126.1; VDD 14.5% in the south strip; equiv/rtl at 48 partition scan inputs through lockups; own flat setup -70.0 ps
ci-a064451,both,ci,,,,,,,,passed on a clean clone in about 42 minutes beside the top's partial sign-off
ci-1e462f7,both,ci,,,,,,,,passed on a clean clone in about 43 minutes
top-stitch-2,lamprey_ecc,stitch,-516.5,-14967.0,-17.4,,,36076,,lockup latches from the RTL (64 DLLx1 in synthesis); divided shift legs at the matched buffer; 16 chains walked through four partitions and four latches; ideal clocks
top-grid-2,lamprey_ecc,ir,,,,,,,,partition halo of the grid 1.08 to 0.81 um so that the south strip's top VDD rail keeps its vias; top-route-10 regridded: signoff ir VDD 14.52% to 1.59% and VSS 1.64% against 2.25%
top-cts-16,lamprey_ecc,cts,0.0,0.0,-64.8,338,,,,"trials on top-route-10 stitched top at 4 threads, judged one corner a session at the stage and at GR; pin stations, off-slot gate buffers and leaf buffers: TT clock-pin slew at GR 410.6 to 53.8 ps (none over 60), 4839 hold buffers (6101); east ck_mem feed detoured at GR (FF hold -64.8 ps); ck_mem top registers 580.4 ps SS"
channel-eco-11,lamprey_channel,eco,,,2.2,,1515,,,ECO for the new minimum input delays on channel-route-7: 1224 delay cells (route stalled at 1515 violations after nine passes) or 3785 buffers (95174 after the first pass); both stopped; rebuilt from the clock stage
top-route-11,lamprey_ecc,route,0.0,,-22.8,407,,43138,,"RTL lockup latches, shift legs, grid halo and clock stations on channel-signoff-10's views; 5394 hold buffers; GR one corner a session: FF hold -22.8 ps (1625 endpoints, tns -6.8 ns), SS hold met; ck_half 29 to 51 ps after ck_mem at the partitions; overflow 407 (M6 311)"
channel-route-8,lamprey_channel,route,4.0,,8.4,40494,,64327,,"from the clock stage with minimum input delays -60/-50/40 ps: 8678 hold buffers (5001 by the north pins); global route overflow 40494; stopped, minimums withdrawn"
ci-05e13ef,both,ci,,,,,,,,passed on a clean clone in about 29 minutes; earlier runs on 8e4ea8f (partition's top bench lacked the latch wrapper) and 5925fb7 (latch data pins unconstrained in the placed top) failed and were fixed
top-route-12,lamprey_ecc,route,0.0,,-22.8,162,1,43461,,"matched delay HB2xp67 chosen on both corners' true latencies and partition pins aimed at one time; GR one corner a session: FF hold -22.8 ps (1157 endpoints, tns -9.9 ns), SS met; pins within 17 ps SS and 30 ps FF; ck_mem mean 631.4 ps SS; overflow 162; detailed route 1 marker (M3 spacing at u_channel2's south edge) after 54 passes"
ci-d74af84,both,ci,,,,,,,,passed on a clean clone in about 28 minutes beside the top's route
top-eco-3,lamprey_ecc,eco,0.0,,-72.9,,,,,"ECO on top-route-12: routed FF hold -72.9 ps (5680 endpoints, tns -81.5 ns; 1506 inside the top, the rest partition inputs); 15185 hold buffers did not legalize (DPL-0036 with every cell free); stopped"
ci-daaf046,both,ci,,,,,,,,passed on a clean clone in about 29 minutes
channel-route-9,lamprey_channel,route,,,8.4,548,232,60904,,pw_rd_* minimum 0 ps; clock stage hold met with 5255 buffers; GR overflow 548; detailed route stopped at 232 markers after 31 passes
top-place-9,lamprey_ecc,place,-267.3,,,,,38109,,RTL with the park-slot and reset mends; slot 53.0%; ck_mem WNS is the lockup latch to scan_out path that the stitch removes
channel-route-10,lamprey_channel,route,-6.4,-8.8,6.4,0,0,60169,,partial blockage (45%) beside the east inputs during global placement; GR slow setup +9.7 ps after repair; detailed route 0 markers after 37 passes
ci-1dedd0a,both,ci,,,,,,,,passed on a clean clone in about 46 minutes beside the partition ECO
channel-eco-12,lamprey_channel,eco,-1.0,,8.1,,,,,first attempt: the shift step route stopped at DRT-1231 twice on untouched nets; ECO now retries up to five rounds
ci-2aa3aec,both,ci,,,,,,,,passed on a clean clone in about 48 minutes beside the partition ECO
channel-eco-13,lamprey_channel,eco,,,5.0,,0,,,"shift step with the two DRT-1231 nets' wires destroyed ahead of the route; one DR 1 h 09 min, 0 markers after 7 passes; shift hold +5.0 ps FF"
channel-signoff-11,lamprey_channel,signoff,-8.0,-8.0,5.0,,0,61121,9442.4,"SIGNOFF FAIL: 26 passed, slack fails setup func SS on half_phase to phase (-8.0 ps; the ECO's timer read -1.0 ps); Vt step added after it"
top-cts-17,lamprey_ecc,cts,,,-38.3,,,42906,,"trial on the routed partition's views: clock nets routed alone read 13 to 73 ps earlier than the stage's estimate, by branch; far-sink leaf buffers fed beside their driver: FF hold before repair -53.2 to -38.3 ps, 5060 to 3713 hold buffers"
channel-signoff-12,lamprey_channel,signoff,13.1,,5.0,,0,61121,9442.4,"SIGNOFF PASS (27 passed) on the current sources after the Vt step (11 cells to SLVT, no wire changed)"
ci-9944533,both,ci,,,,,,,,passed on a clean clone in about 46 minutes beside the top's trial route
top-route-13,lamprey_ecc,route,-21.2,-22.1,-19.3,217,263,42906,,"trial on the routed partition's views with leaf feeds: GR one corner a session: FF hold -19.3 ps over 1523 endpoints, all partition inputs; SS setup -21.2 ps (42, u_scrub_sched); detailed route stopped at 263 markers after 19 passes (132 at the best), not converging"
ci-4e27b4b,both,ci,,,,,,,,passed on a clean clone in about 53 minutes
top-cts-18,lamprey_ecc,cts,,,-39.5,,,40118,,"final partition views; padding BUFx12 SLVT and SLVT ICGx4 in place of BUFx4 LVT and RVT ICGx4: FF hold tns before repair -7.49 to -0.81 ns, hold buffers 2475 to 607"
top-place-10,lamprey_ecc,place,-265.8,,,,,38275,,"current RTL (commit a810c26, in CI's run ci-a810c26): slot 53.0%; ck_mem WNS is the lockup latch to scan_out path that the stitch removes"
ci-a810c26,both,ci,,,,,,,,passed on a clean clone in about 41 minutes beside the partition's rebuild
channel-signoff-13,lamprey_channel,signoff,13.1,,5.0,,0,61121,9442.4,"SIGNOFF PASS (28 passed) on the partition rebuilt by make from an empty build folder on a new machine; ECO route passes differed from channel-eco-13, figures equal"
top-cts-19,lamprey_ecc,cts,,,-46.3,,,40200,,clock stage of 81538ec on channel-signoff-13's views: FF hold before repair -46.3 ps tns -2.04 ns; 928 hold buffers (607 on top-cts-18)
top-route-14,lamprey_ecc,route,-10.5,-23.9,,191,,,,"global route on the current sources and final views: overflow 191 (M2 25, M4 30, M6 136; 51 in the edge strips); detailed route not run to an end"
ci-d86d363,both,ci,,,,,,,,passed on a clean clone beside the partition's sign-off and the top's route
channel-route-11,lamprey_channel,route,-6.4,-8.8,6.4,,0,,,"partition rebuilt at 12 threads: detailed route 2 h 55 min, one marker (M3 spacing to VDD) for 27 passes then 0; stages pinned at 6 threads again; routed database kept as snapshot/lamprey_channel"
ci-b0e7469,both,ci,,,,,,,,passed on a clean clone in about 67 minutes beside the partition's ECO stages
channel-eco-14,lamprey_channel,eco,15.1,,5.0,,0,,,"ECO of channel-route-11 at 12 threads: shift route no marker, 11 Vt swaps; final database kept as snapshot/lamprey_channel; not signed off"
