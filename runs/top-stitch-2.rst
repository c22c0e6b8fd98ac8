top-stitch-2: lockup latches from the RTL, and the divided clocks' shift legs at the matched buffer
=================================================================================================

``make top-synth`` and the top's stages through ``top-stitch`` ran at 4
threads on commits 6d956f4 and 4221ae5. The partition's views were the
final ones of the partition (its LEF, abstract, slow and fast Liberty and
chain description). The clock stage and routing were not run.

Synthesis keeps all 64 latches of the RTL, under the names that the stitch
and the clock stage look for, and the ck_mem root net keeps its name::

  64   13.997   DLLx1_ASAP7_75t_R                       (synth_stat.txt)
  DLLx1_ASAP7_75t_R \lockup_u_channel2[7].u_lockup.u_latch  (
    .CLK(mem_clock),
    .D(\channel_scan_out[39] ),
  AO22x2_ASAP7_75t_R \u_clock_root.u_half_mux.u_gate  (
    .B1(\u_clock_root.match_clock ),

Placement fixes each latch beside its partition's ``scan_out`` pin during
global placement. Its design repair then sized the latches that drive the
long links to DLLx2 and DLLx3 (all of ``u_channel1``'s and ``u_channel3``'s).
The stitch found, placed and walked them::

  scan_stitch: 64 lockup latches placed
  scan_stitch: chain  2 ck_mem   763 top flops
  scan_stitch: chain 15 ck_mem   764 top flops

Every chain runs ``scan_in``, ``u_channel0``, its latch, ``u_channel1``, its
latch, ``u_channel2``, its latch, ``u_channel3``, its latch, then the top's
segment and ``scan_out``, and each latch stands within 3.02 um of its pin.
A copy of the stitch with one latch's D pin cut stopped at its walk::

  scan_stitch: chain 5 walks 0 of 328 top flops through 'u_channel0 u_channel1'
  with 1 lockup latches and does not reach scan_out[5]

=============================== =================== ===================
Figure                          previous stitch     this run
=============================== =================== ===================
placed cells                    36,014              36,076
slow setup, ideal clocks        -704.6 ps           -516.5 ps
fast hold, ideal clocks         -19.9 ps            -17.4 ps
latches in the synthesized      none                64
netlist
=============================== =================== ===================

The previous stitch is the last one before these commits, with the latches
created by the stitch. Before the stitch, each of ``u_channel3``'s latches drives its
``scan_out`` port, and that half-cycle path from the latch's opening edge
misses the port's functional budget of 300 ps (placement's ck_mem figure
of -271.7 ps, on ``scan_out[7]``). The stitch threads the top's segment
there, and the path no longer exists after it.

On the placed top, CI's flow checks (both modes) and floorplan checks
pass. Its early sign-off run could not start, because the partition's
typical view was not in the build folder. With that view replaced by the
slow one in a copy of the configuration, the structure check on the
stitched top passes and lists the 64 latches, and its equivalence check
against the synthesized netlist proves all 7,064 partition inputs equal,
where top-signoff-3 found the 48 scan inputs of ``u_channel1`` to
``u_channel3`` differing::

  macros pass 7064 of 7064 macro inputs proved equal to the synthesised netlist
  pending/* fail nothing fails under the pending row lamprey_ecc:equiv: remove the row

The RTL check on the same copy proves every output, register and
partition input of the stitched top equal to the RTL (3,421 outputs, 8,509
registers, 7,064 partition inputs), with scan_en and test_mode at 0. The
pending rows of equiv and rtl stay until the rebuilt top's own sign-off
run, since the layout that they describe is still the committed one.

Not checked here: the shift-mode arrivals of the three trees, which need
the clock stage, and the shift simulation through the chains.
