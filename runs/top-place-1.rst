top-place-1: top placed with the park and RAS paths retimed
===========================================================

The top was taken from synthesis through placement with ``make top-place``
against the partition's placed database of channel-place-3 (102.762 x
162.000 um). Timing is at the slow corner with ideal clocks and
placement-estimated wires, under ``constraints/lamprey_ecc.func.sdc`` with its
5% OCV derates and clock uncertainties, scan flops swapped in and the clock
gates in the netlist.

The first placement of the top gave setup WNS of -221 ps on ck_mem, -212 ps
on ck_half and -32 ps on ck_qtr. To tell the RTL apart from the flow and the
partition, the unchanged RTL was placed once more with the flow and the
partition of this run. That placement fails on the same families of paths
(``report_checks -format end``)::

  u_park_store3.staging_slot[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  786.24  844.11  -57.88 (VIOLATED)
  u_ras_out.u_collect.queue_payload[280]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1592.83 1676.37  -83.54 (VIOLATED)
  u_ras_out.u_framer.word_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 3209.40 3282.64  -73.25 (VIOLATED)

Cause
-----

The park store chose the next staging slot in the cycle of the park itself.
The path ran from ``row_flags`` through the park decision, the busy update and
a 64-deep priority chain into ``staging_slot``, 26 cells after the register
(13 of them repair buffers) and 844 ps.

The park result (``report_valid``, ``report_slot``, ``report_parked``) is a
ck_mem register that loads between ck_half edges, so a path from it to a
ck_half register has one ck_mem cycle, not a ck_half cycle. It ran from the
park SRAMs to the spine and on through the event pairing, the round-robin
grant and the record select into ``queue_payload``, launched at 833 ps and
arriving at 1676 ps.

The dump row register (``row_data``, ck_mem, beside the SRAMs) fed the chunk
select and the ck_qtr word register directly, again within one ck_mem cycle
from across the slot.

The per-partition copies of the reset flags, the clears and ``half_phase``
were merged by synthesis into one flop each, because they carry the same
data. Each of those flops drove all four partitions from the spine, with
``mem_in_reset`` into ``u_channel0`` at -2.5 ps.

Fix
---

``park_store`` now finds a spare slot ahead of need in three register stages:
the free slots with a flag for each group of eight, then the lowest free group
with its eight slots, then the slot. A park moves staging to the spare. A
stripe takes four rows, so parks are at least four cycles apart, and the
spare in use was always found after the last move of staging. A freed slot
becomes eligible from the fourth cycle on. An assertion checks that a spare
in use is neither the staging slot nor busy.

``ras_collect`` registers the park result on ck_half before the pairing, so
a result enters the pairing one ck_half cycle later. The event of the same
stripe comes from the partition later still.

``ras_framer`` takes the fetched row into a 290-bit ck_qtr register when the
fetch is acknowledged, and cuts the chunks from that register. The words and
their timing on the sideband are unchanged.

``reset_sync`` and ``clock_root`` build one register per copy,
``synth_canonicalize.tcl`` keeps them, and ``floorplan.tcl`` leaves the
``half_phase`` copies out of the clock root's fence.

Legalization left some long nets over the 320 ps slew limit with x1 drivers.
In a trial placement against the earlier 106.164 um partition, the
``pw_rd_data`` outputs into ``u_channel0`` came out at -75 ps that way.
``place.tcl`` now runs ``repair_design`` again after
``detailed_placement`` and legalizes the new buffers::

  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0039] Resized 10 instances.
  [INFO RSZ-0038] Inserted 112 buffers in 67 nets.

Both placements in the table below use this flow.

Results
-------

The floorplan and placement reports of this run::

  top cell area         4474.2 um2
  SRAM area            18960.5 um2
  partition            102.762 x 162.000 um
  center slot          268.812 x 167.670 um, x from 221.460 to 490.272
  die                  711.774 x 169.830 um
  placed cells           35397 (and 13014 taps)
  slot utilization        51.7 %

==================================== ==================== ====================
Figure                               unchanged RTL        top-place-1
==================================== ==================== ====================
synthesized cells, macros included   25,216               25,993
placed standard cells, without taps  38,378               35,397
die                                  708.6 x 169.8 um     711.8 x 169.8 um
aspect ratio                         4.17:1               4.19:1
center slot utilization              53.0%                51.7%
ck_mem WNS / TNS                     -57.9 / -159.8 ps    +91.1 / 0 ps
ck_half WNS / TNS                    -83.5 / -11,020 ps   +292.7 / 0 ps
ck_qtr WNS / TNS                     -73.2 / -322.3 ps    +226.6 / 0 ps
==================================== ==================== ====================

The worst remaining path of each clock:

======= ============================================================ ========
Clock   Path                                                         Slack
======= ============================================================ ========
ck_mem  ``div_sync`` port to ``u_clock_root.channel_half_phase[0]``  +91.1 ps
ck_half ``mc1_cmd_valid`` port to ``u_channel1``                     +292.7 ps
ck_qtr  ``u_park_store2.fetch_done`` to ``u_ras_out.u_framer``       +226.6 ps
        ``fetch_slot[0]``
======= ============================================================ ========

The supply bumps in ``signoff/lamprey_ecc.toml`` were laid out again for this
outline: VDD columns at x = 12.5 to 662.5 um and VSS columns at x = 37.5 to
687.5 um, both at a 50 um pitch, in rows at y = 35, 85 and 135 um. The M8
straps of ``pdn.tcl`` moved so that VDD straps lie on those rows.
``make ci-floorplan-lamprey_ecc`` passed on this database, and each top case
in ``tests/cases/check_floorplan`` failed the check as it must.

The top's testbench (``signoff run --only bench``) passed all 16 items on the
changed RTL, with 307.3 Gb/s per channel and a read latency of 9 cycles.

Open items
----------

On this database the flow check (``scripts/check_flow.tcl``) first failed on
four unconstrained endpoints, ``u_pw_store0.request_addr[5]`` to
``u_pw_store3.request_addr[5]``. With 16 pending-write entries the partition
drives ``pw_req_addr[5]`` from a constant, so its timing model has no arc on
that pin, and the unchanged RTL fails the same way. With the case analysis
that the top's constraints now put on that pin, the check passes on the same
database. The placement itself was not rerun under those constraints.

The strip comes out at 4.19:1, not 4.5:1. With the center slot at 52% of the
top's cells and SRAMs, 4.5:1 would need a slot about 50 um wider or a shorter
partition.

The partition's timing model comes from its placed database, whose clock
nets are unbuffered. Its clock tree path figures (about 267 ps min for ck_mem
and 342 ps for ck_half) are taken off the required time of every partition
input in this run, so those slacks move once the partition has a clock tree.

``scan_en`` is under case analysis, so ``repair_design`` leaves its net
unbuffered. Shift-mode timing, hold, the clock trees and routing were not run
in this record.

.. image:: top-place-1.png
