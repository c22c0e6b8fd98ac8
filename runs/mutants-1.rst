mutants-1: mutants of both levels with the partition's own bench and the reset sweeps
=====================================================================================

The partition's draw left mutants 26, 96 and 101 alive and the top's draw
mutants 1, 90 and 91. The partition now has a bench of its own at its pins
(``lamprey_channel_tb``, an ``[[extra_bench]]`` of
``signoff/lamprey_channel.toml``), and the top's bench has reset sweeps
from a random start, the exact tag depth, the DR-18 retry offsets and the
model counterexamples. Both draws were run again on the RTL of commit
2dd9b80 with these benches.

Commands, with the default draw::

  signoff run signoff/lamprey_ecc.toml --only coverage,mutants -j 3
  signoff run build/h2/cfg/lamprey_ecc.toml --only coverage,mutants -j 3
  signoff run build/h2/cfg/lamprey_channel.toml --only coverage,mutants -j 3

The first stops before any mutant, because a run fails with no mutant on::

  ERROR mutants      0 of 1 items passed, 250 s
          error run: with no mutant on, run test=reset_qtr of lamprey_tb does not pass on the RTL as Yosys reads it

The figures below therefore come from copies of the two configurations in
the build folder that leave out the three runs that fail on the RTL:
``test=reset_qtr`` of the top's bench (rst_qtr_n empties a record whose last
word has already left, see "What failed") and, in the partition's
configuration, the random-start ``test=reset_mem`` with seed 11
(``park_store.sv:310`` fires on a random start). Everything else is as
committed.

Results
-------

========================= ================ ================ =============== ===============
Level                     all, caught      control, caught  lines           branches
========================= ================ ================ =============== ===============
partition, before         28 of 30         16 of 20
partition, this run       29 of 30         18 of 20         100%            100%
top, before               4 survivors over both draws
top, this run             29 of 30         16 of 20         99.8%           99.4%
========================= ================ ================ =============== ===============

The RTL changed between the draws, so some numbers name other mutants now.
The earlier survivors fared as follows:

=========================================================== =========== =========================================
Earlier survivor                                            Now         Caught by
=========================================================== =========== =========================================
partition 26, ``u_pending_port.port_word`` inverted         26, caught  ``lamprey_channel_tb`` pins,
                                                                        pw_latency=3: a copy row written to the
                                                                        other host word's address
partition 96, ``hold_row == 2'(row)`` stuck at 0 for row 0  95, caught  pins, pw_latency=2: row 0 arrives on the
                                                                        other phase and is never taken, so the
                                                                        forward hangs
partition 101, ``forward_second`` inverted in the logic of  100, caught pins, pw_latency=3: a WRITE takes a tag
``forward_reading_tag``                                                 other than the lowest free one
partition 5, lost reset of ``read_row``                     5, survives see below
top 1, 90, 91                                               1, 90, 91,  see below
                                                            survive
=========================================================== =========== =========================================

Top mutant 4 (``'!dump_busy || dump_finished' stuck at 1``, a new draw
entry after the RTL change) survived the first pass of this run and is now
caught by ``test=ras``, which releases a slot while its dump runs and then
parks two failures.

Survivors
---------

Partition 5, ``rtl/channel/pending_port.sv:157: u_pending_port.rst_mem_n
stuck at 1 in '!rst_mem_n', in the logic of u_pending_port.read_row``.
Judged again with the random-start reset runs, which it survives.
``read_row`` is loaded with 0 by the first request of every forward, two
ck_mem edges before any of its rows can return, and the drain lets every
forward finish before the clear, so the value that the reset would set is
never read.

Partition 96, ``rtl/channel/channel_fifo.sv:43: u_read_return.u_record.push
stuck at 1 in 'push && (tail_index == INDEX_BITS'(slot))', in the logic of
u_read_return.u_record.g_entry[6].write_enable``. Entry 6 is written while
the tail points at it, which harms only a full record of 16 issued reads.
Issues come at most every four ck_mem cycles and a read returns within
about 40, so no more than ten are ever outstanding.

Partition 109, ``rtl/channel/command_path.sv:312: 'forward_wait ==
5'(GAP_WAIT)' inverted, in the logic of u_command_path.gap_slot``. A waiting
forward then takes empty issue slots early instead of after 20 cycles. That
changes only which issue slots stay empty, which the specification leaves
free. The random run caught it before only through a dump request counted as
dropped, which its check now allows.

Top 1, ``rtl/channel/pending_port.sv:205: u_channel0.u_pending_port.g_row[1].from_read
stuck at 0 in 'from_read || from_hold', in the logic of
u_channel0.u_pending_port.row_load``. The top's ``pw_store`` returns rows
three ck_mem edges after their requests, so row 1 always arrives on the
phase where the hold register takes it. The partition's bench catches the
same fault at other latencies (partition 95), but that bench counts only
for the partition's draw.

Top 90, ``rtl/channel/read_return.sv:110: u_channel1.half_flag stuck at 0 in
'!half_in_reset', in the logic of u_channel1.u_read_return.forward_first``.
A forward then leaves its buffer during the ck_half flag, but ``mc_rd_valid``
stays low then and the clear that always follows the flag empties the rest,
so nothing reaches a pin.

Top 91, ``rtl/top/scrub_sched.sv:38: '!clear_n || in_reset' stuck at 0, in
the logic of u_scrub_sched.scrub_force``. ``scrub_force`` can then rise
during the ck_half flag, while the partition's own flag blocks every issue
slot. The clear restarts the interval count, so the register is 0 again when
the partition's flag falls.

Top 93, ``rtl/top/ras_collect.sv:565: u_ras_out.u_collect.head_valid stuck at
1 in 'if (cross_load) head_valid <= !queue_in_reset && unformed_count >
4'(record_done);', in the logic of u_ras_out.u_collect.head_valid``. The
wrong value stands only from a ck_qtr edge to the next ck_half edge, and the
framer samples ``head_valid`` only at ck_qtr edges.

Top 108, ``rtl/channel/retry_queue.sv:34: u_channel3.u_command_path.u_retries.push
stuck at 1 in 'push && (push_position == 3'(slot))', in the logic of
u_channel3.u_command_path.u_retries.g_entry[2].push_here``. Entry 2 is then
written whenever it is the first free entry, which changes only an entry
that is not occupied.

Phase checks on planted faults
------------------------------

Each new phase check was seen to fail once. The two bad inputs are in
``tests/cases/bench``, and the mutants are copies of the RTL in the build
folder, built with the same bench.

========================================= ================================== ==========================================
Check                                     Planted fault                      Result
========================================= ================================== ==========================================
top outputs change only at ck_half and    ``+test=clocks +phase_fault``, the 8 errors, "mc outputs changed at ck_mem
ck_qtr edges, through div_sync and resets bench's phase one edge late         edge 93, which is no ck_half edge"
pw_req half 0 at a ck_half edge           ``+test=pins +phase_fault``,       20 errors, "pw_req row half 0 launched
                                          ``half_phase`` inverted at the pin at ck_mem edge 183, which is no ck_half
                                                                             edge"
clock root phase flags against the real   ``mem_phase`` XOR'ed with the      20 errors, "mem_phase was 1 before
ck_half and ck_qtr edges                  ck_qtr mirror bit in clock_root    ck_mem edge 69, where ck_half did not
                                                                             rise"
crossing banks against the real phase,    ``port_load`` tied to 1 in         passes without skew and with ck_half
ck_half 200 ps early                      pending_port, its assertion        late; fails with ck_half early, "pw_req
                                          removed                            forward read of tag 4 row 1 at ck_mem
                                                                             edge 215, expected row 0"
========================================= ================================== ==========================================

What failed or was left out
---------------------------

``test=reset_qtr`` fails at both levels (11 errors, the first "channel 0
parked 00009030 in slot 13, which still holds ..."). When rst_qtr_n falls a
cycle after a record's last word has left, ``ras_collect`` empties that
record before the word's ``taken_seen`` arrives, frees its slot and counts it
dropped. The late pop then moves ``taken_pointer`` past ``write_pointer``, the
count reads 15, and the emptying frees the slots of seven records that had
already left. The fault is in the RTL and the run stays in.

The random-start ``test=reset_mem`` (seed 11) in the partition's
configuration stops at time 5 ns on ``park_store.sv:310``. That assertion is
held off until ``clear_n`` has been low once, and a random start can begin
with ``clear_n`` low, so it is judged on random state.

Gate-level runs were not made. The bench's phase checks at the ports run
there as in RTL, but the partition's own bench and the clock root checks are
extra benches, which signoff runs on the RTL only.
