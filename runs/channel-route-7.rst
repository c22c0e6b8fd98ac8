channel-route-7: the partition rebuilt by make on a replaced machine, and its clock-pin slew traced
==================================================================================================

``make channel-route`` at commit 692144f (the partition's scripts and
constraints as at channel-route-6, commit 014ffbd, apart from the shift
mode's constraints, which no stage up to routing reads), from an empty
build folder, 6 threads: synthesis 18:11 to 18:13, floorplan to placement
18:20, scan stitching and clock stage 18:28, routing stage 18:28 to 20:53
(detailed route 1 h 59 min of it, 23.4 GB at its peak, beside CI and the
top's clock stage).

The build repeats channel-route-6 to the figure: 53,632 placed cells at
+6.2 ps, 60,193 cells after the clock stage (+9.2 ps slow setup, +8.4 ps
fast hold), no global-route overflow, the same markers after each
detailed-routing pass (25421 4807 3681 331 152 45 35 35 0) and the same
extracted slack (slow setup -10.7 ps, tns -54.2 ps; slow hold 19.4 ps;
fast setup 96.1 ps; fast hold 5.6 ps).

Clock-pin slew, from a scratch session on ``routed.odb`` and
``routed.spef`` with the typical views and then the slow views (the
functional constraints, clocks propagated)::

  TT: 6 clock pins over 60 ps, worst 89.5 ps at u_command_path.pin_addr[8]
      (channel-signoff-8: 89.4 ps, 6 pins), all on
      clknet_2_0_0_u_command_path.pin_clk (BUFx12_ASAP7_75t_SL)
  SS: the same pins at 92.7 ps and below; 16 pins over 60 ps on
      clknet_2_0_0 and clknet_2_2_0 of the same gated branch
  clock stage's estimate on cts.odb (M5 wire RC), TT: no clock pin over 50 ps

The leaf buffer clkbuf_2_0_0 stands at (29.6, 87.9) um and its nine
registers, the command path's pin registers at the north edge, at y =
107 to 149 um; clkbuf_2_2_0 stands about 25 um south of its ten. The tree
builder put the leaf buffers of this gated branch at the branch points of
its tree, away from the registers, and the routed leaf wires' resistance,
which the estimate on M5 does not see, gives the slew. So the miss is the
routing stage's, not the ECO's: the ECO's setup step now moves such a
buffer to the center of its clock pins (commit db6e49a, channel-eco-9).
