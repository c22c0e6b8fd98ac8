channel-signoff-13: the partition rebuilt by make on a new machine, SIGNOFF PASS
==============================================================================

``make channel-views`` (6 threads) at commit a810c26 from an empty build
folder, 00:07 to 04:32 UTC (beside CI and a top trial), then
``signoff run signoff/lamprey_channel.toml -j 6`` into a folder of its
own, 04:38 to 05:22 UTC. The sources are those of channel-signoff-12.

Every figure up to the ECO's shift step repeats channel-route-10 and
channel-eco-12/-13 exactly: placed cells 60,169; global route overflow 0,
slow setup +9.7 ps after repair; detailed route 0 markers after 37 passes,
extracted slow setup -6.4 ps and fast hold +6.4 ps; shift step 395 cells,
790 nets rerouted, 3,187 + 2 wires destroyed, hold -0.8 ps before. The
shift step's detailed route took other early passes (markers per pass
``18541 2156 1548 135 73 22 0``, against ``13302 1602 1271 112 73 22 0``
on channel-eco-13, whose setup and hold step databases came from
channel-eco-12's run), so its wires differ in detail. The Vt step read
the same figures as on channel-signoff-12 (-1.0 ps before, 11 cells
swapped, setup +15.1 ps and hold +5.0 ps after).

Sign-off::

  SIGNOFF PASS lamprey_channel: 28 passed; not applicable: frozen,
        macros, antenna, rebuilt, levels, faults
  setup_slack_ns=0.013136 hold_slack_ns=0.005037 cell_area_um2=9442.4
  mutants: survivors 5 (all), 96 and 109 (control), as before

The partition's views that the top reads come from this layout. Its
figures equal channel-signoff-12's to 0.1 ps, but its clock latency in the
fast view differs in the tenth of a picosecond and its input hold
requirements slightly, so the top's clock stage on it is not top-cts-18's
(top-route-14).
