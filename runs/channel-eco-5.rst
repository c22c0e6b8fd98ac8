channel-eco-5: the partition ECO per corner, DRT-1231 passed, stuck at 1,078 markers
=====================================================================================

``flow/lamprey_channel/eco.tcl`` as rewritten for this run: a setup step
with the slow corner alone (slew, capacitance and setup repair) and a hold
step with the fast corner alone, each legalizing its cells among the others
locked, destroying the wires of the nets whose pins changed, routing
globally and in detail within the routing stage's layers (M2 to M5, clocks
on M4 and M5), and extracting. On DRT-1231 the step destroys the wires of
the nets that the router names and routes once more. Input: channel-route-4,
8 threads. Only the setup step ran; the hold step was stopped by hand.

From ``reports/eco_setup.txt`` and ``logs/eco_setup.log``::

  before the setup step, extracted, slow corner
    setup worst slack -77.8 ps, tns -945.6 ps
  cells added or changed: 132 (124 resized, 8 new), nets rerouted: 250
  [ERROR DRT-1231] Pin u_host_buffer.g_entry\[4\].stored_data\[454\]$_DFF_P_/SE does not have access point
  DRT-1231 on net6290: wires destroyed 1, routing again
  second detailed route: 3,797, 1,763, 1,721, 1,153, 1,102 ... violations,
    then 1,078 from about the 20th pass to the 64th
  detailed route markers: 1078 (496 short, 263 metal spacing, 253 end-of-line
    keep-out, 32 cut spacing, 25 end-of-line spacing, 9 cut short)
  after the setup step, extracted, slow corner
    setup worst slack -154.2 ps, tns -1903.0 ps

The router named the same scan enable pin as in every earlier ECO. With that
net's wires destroyed it ran to the end, but the markers it could not remove
are clock nets of ``u_command_path``'s gated queue entries against the VDD
and VSS rails on M1 and M2, in nets that the ECO did not touch. The resized
input buffers at the east edge were moved up to 6 um from their pins by the
legalization, which with the shorts explains the worse setup.

The ECO now keeps its input database when its route leaves markers, and
skips routing when its repairs change nothing. The partition's misses are
instead taken at their causes in channel-route-5: the port budgets of
``pw_rd_data`` and the scan outputs, the scan links between clock domains,
and a slew margin in the routing stage's repair.
