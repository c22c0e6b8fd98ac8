Lamprey-ECC interface specification
===================================

Lamprey-ECC sits between four DRAM channels and their memory controllers.
It encodes every write with an RS(18,16) code, corrects every read, parks
the raw contents of stripes that can't be corrected, and answers retries of
writes that are still pending inside the block. This document gives what
you see at every port and register of the top level ``lamprey_ecc`` and of
the channel partition ``lamprey_channel``, fully enough to verify the block
from it. The floorplan, clocking and sizes are in the "Lamprey-ECC design plan".

Terms
-----

============== ==============================================================
Term           Meaning
============== ==============================================================
symbol         8 bits, an element of GF(2^8) with the primitive polynomial
               x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02
beat           one codeword: 18 symbols, one unit interval of the 18
               sub-channels. Positions 0 to 15 carry data, 16 and 17 check.
PHY word       288 bits on one ck_mem edge, two beats
stripe         one DRAM burst (BL8): eight beats, four PHY words, 1,024 data
               bits (128 bytes)
host word      512 data bits, two PHY words; a stripe is two host words,
               low word first
stripe address 30-bit address of a stripe, in units of 128 bytes
lane map       18 bits per channel, bit s set when sub-channel s is dead
============== ==============================================================

Data formats
------------

Sub-channel ``s`` carries bits ``[16s+15:16s]`` of a PHY word. Its low byte
is symbol ``s`` of the first beat and its high byte is symbol ``s`` of the
second beat. Symbol ``s`` of beat ``b`` is therefore PHY word bits
``[16s+8b+7 : 16s+8b]``.

The 256 data bits of a PHY word are ordered beat by beat. Bits
``[128b+8s+7 : 128b+8s]`` of the data are symbol ``s`` (0 to 15) of beat
``b``. Host word bits ``[255:0]`` are the data of the first PHY word of the
pair and bits ``[511:256]`` that of the second. The four PHY words of a
stripe carry host word 0 (the low word) in PHY words 0 and 1, and host word 1
in PHY words 2 and 3.

Code
~~~~

A beat ``c`` is a codeword when both syndromes are zero:

* S0 = c0 + c1 + ... + c17
* S1 = c0 + c1 alpha + c2 alpha^2 + ... + c17 alpha^17

The encoder keeps the 16 data symbols and sets the check symbols so that both
syndromes are zero. With P0 the sum of the data symbols and P1 the sum of
``d_i alpha^i`` over the data::

  c16 = (P1 + P0 alpha^17) / (alpha^16 + alpha^17)
  c17 = P0 + c16

Values for checking an implementation:

========================== ==================
Quantity                   Value
========================== ==================
alpha^8                    0x1D
alpha^16                   0x4C
alpha^17                   0x98
1 / alpha                  0x8E
checks of all-zero data    c16 = 0x00, c17 = 0x00
checks of d0 = 1, rest 0   c16 = 0x0C, c17 = 0x0D
checks of d_i = i+1        c16 = 0x36, c17 = 0x26
checks of all 0xFF         c16 = 0x8E, c17 = 0x8E
========================== ==================

Decoding
~~~~~~~~

Each beat is decoded alone. The erased positions are the set bits of the
channel's lane map in force when the read was accepted. With S0 and S1 the
syndromes of the received beat and E the number of erased positions:

===== ======================== =============================================
E     Syndromes                Outcome
===== ======================== =============================================
any   S0 = 0 and S1 = 0        clean, data unchanged (E of 3 or more aside)
0     S0 != 0, S1 != 0, and    corrected: symbol j gets S0 added
      S1 / S0 = alpha^j with
      j in 0 to 17
0     any other                uncorrectable
1     S1 = S0 alpha^k for the  corrected: symbol k gets S0 added
      erased position k
1     any other                uncorrectable
2     any, erased k and l      corrected: e_l = (S1 + S0 alpha^k) /
                               (alpha^k + alpha^l), e_k = S0 + e_l, both
                               added (clean when both values are zero)
3+    any                      uncorrectable
===== ======================== =============================================

An uncorrectable beat passes unchanged. A correction of a check symbol
changes no data but still counts the beat as corrected.

Clocks
------

========= ================================ ======== ==========================
Clock     Source                           Period   Domain
========= ================================ ======== ==========================
ck_mem    top port ``ck_mem``              833 ps   PHY data, read and write
                                                    pipelines, SRAM ports
ck_half   top divider, ck_mem / 2          1666 ps  host ports, PHY command,
                                                    configuration, tags
ck_qtr    top divider, ck_mem / 4          3332 ps  RAS sideband
ck_shift  top port ``ck_shift``            10 ns    scan shift only
========= ================================ ======== ==========================

A 2-bit up-counter clocked by ck_mem makes both divided clocks. ck_half is
the inverted bit 0 and ck_qtr the inverted bit 1. Bit 1 changes only where
bit 0 falls, so every rising edge of ck_qtr is a rising edge of ck_half and of
ck_mem. The counter has no reset. ``div_sync`` is sampled on ck_mem by a
register, and at the next edge the registered value loads the counter with
0b11, so that the edge after that is a rising edge of ck_half and ck_qtr
together: a ``div_sync`` sampled at edge N makes edge N + 2 the common rise.
Your neighbours' dividers take the same ``div_sync``. A pulse that finds the
counter in step changes nothing and may come at any time. A pulse that finds
it out of step moves the divided clocks' phase. Apply such a pulse only while
all three resets are asserted, sampled no earlier than ck_mem edge 66 after
the last of them fell (counted as in "Reset timing"), and hold the resets for
64 ck_mem cycles after it. The drains that follow each reset's assertion pass
reads and writes already started between ck_mem and ck_half on the phase
flags, and the last clear, that of ``rst_half_n`` at the partitions' pins,
begins at edge 66. Ports on ck_half and ck_qtr are timed to those clocks as
seen at the block's edge.

``half_phase`` is a partition input. At the output of its pin register it is
1 exactly when the next ck_mem rising edge is also a ck_half rising edge. A
``div_sync`` pulse that moves the phase leaves ``half_phase`` and the top's own
phase flags wrong for up to six ck_mem edges after the common rise. At the
partition's pins, ck_half can skip a rise, and ``half_phase`` be wrong, only
while both of the partition's clears are asserted.

Crossings between ck_mem and ck_half are synchronous. Every ck_mem register
that captures from ck_half, or that feeds a ck_half register, loads only at a
ck_mem edge that is not a ck_half edge. That keeps data stable for a whole
ck_mem cycle around each shared edge.

Top-level ports
---------------

Ports ``phyN_*`` and ``mcN_*`` repeat for channels N = 0 to 3.

============================ ===== ======== ===================================
Port                         Dir   Clock    Meaning
============================ ===== ======== ===================================
``ck_mem``                   in    (clock)  1.2 GHz memory clock
``ck_shift``                 in    (clock)  scan shift clock
``div_sync``                 in    ck_mem   divider load, see Clocks
``rst_mem_n``                in    async    ck_mem domain reset, active low
``rst_half_n``               in    async    ck_half domain reset, active low
``rst_qtr_n``                in    async    ck_qtr domain reset, active low
``test_mode``                in    static   1 in scan modes
``scan_en``                  in    static   scan shift enable
``scan_in[15:0]``            in    ck_shift scan chain inputs
``scan_out[15:0]``           out   ck_shift scan chain outputs
``phyN_rd_data[287:0]``      in    ck_mem   PHY read data
``phyN_rd_valid``            in    ck_mem   PHY read data valid
``phyN_wr_data[287:0]``      out   ck_mem   PHY write data, encoded
``phyN_wr_valid``            out   ck_mem   PHY write data valid
``phyN_cmd_valid``           out   ck_half  PHY command valid
``phyN_cmd_write``           out   ck_half  1 write, 0 read
``phyN_cmd_addr[29:0]``      out   ck_half  stripe address
``mcN_cmd_valid``            in    ck_half  command valid
``mcN_cmd_ready``            out   ck_half  command ready
``mcN_cmd_op[1:0]``          in    ck_half  0 READ, 1 WRITE, 2 RETRY, 3 CONFIG
``mcN_cmd_addr[29:0]``       in    ck_half  stripe address
``mcN_cmd_tag[7:0]``         in    ck_half  the controller's own tag
``mcN_wr_valid``             in    ck_half  write data valid
``mcN_wr_ready``             out   ck_half  write data ready
``mcN_wr_data[511:0]``       in    ck_half  write data, one host word
``mcN_rd_valid``             out   ck_half  read data valid
``mcN_rd_data[511:0]``       out   ck_half  read data, one host word
``mcN_rd_tag[7:0]``          out   ck_half  tag of the READ or RETRY
``mcN_rd_status[1:0]``       out   ck_half  0 CLEAN, 1 CORRECTED, 2 POISON,
                                            3 FORWARDED
``mcN_rd_last``              out   ck_half  second host word of the stripe
``ras_valid``                out   ck_qtr   sideband word valid
``ras_ready``                in    ck_qtr   sideband word taken
``ras_data[31:0]``           out   ck_qtr   sideband word
============================ ===== ======== ===================================

A transfer on a valid/ready pair happens at a rising edge of its clock where
both are high. Every output is driven from a register.

PHY interface
-------------

Commands
~~~~~~~~

The block presents one PHY command per stripe on ``phy_cmd_*`` for exactly
one ck_half cycle. Commands are at least two ck_half cycles apart, which is
the burst time of a stripe on the data bus. The PHY has no ready, and its
sequencer applies the DRAM timing.

Read data
~~~~~~~~~

The PHY returns the four PHY words of a read in four consecutive ck_mem
cycles with ``phy_rd_valid`` high, in command order. The first word comes a
fixed number of ck_mem cycles (the PHY read latency, between 8 and 24) after
the ck_mem edge that launched the command. ``phy_rd_valid`` is never high for any other
reason.

Write data
~~~~~~~~~~

The first PHY word of a write is launched, with ``phy_wr_valid`` high, by
the sixth ck_mem edge after the ck_mem edge that launched its write command,
so the PHY samples it at the seventh. The other three follow on the next
three edges. Each PHY word carries two
encoded beats.

Memory controller interface
---------------------------

Commands
~~~~~~~~

Every command is for one stripe. A WRITE is followed on ``mc_wr`` by two host
words, low first. A CONFIG is followed by one host word, its packet. READ
and RETRY carry no data. The memory controller must keep these rules:

* it sends write data in command order, no earlier than the cycle in which
  the command is accepted;
* it never waits for read data before it sends the data of an accepted
  WRITE or CONFIG;
* it reserves room for the read data of a READ or RETRY before it sends the
  command, because ``mc_rd`` has no ready.

``mc_cmd_ready`` is a register. It is high after a ck_half edge exactly when,
before that edge, every one of these structures had at least two free entries
beyond a command held in the pin register, and neither in-reset flag of the
channel was high:

============================= ====================== ===========================
Structure                     Entry taken by         Depth
============================= ====================== ===========================
command queue                 READ, WRITE, CONFIG    16
pending-write tag table       WRITE                  PENDING_ENTRIES / 2, so 8
retry queue                   RETRY                  4
read record                   READ, RETRY, patrol    16
============================= ====================== ===========================

``mc_wr_ready`` follows the same rule for the host word buffer (eight host
words) and a word held in the pin register. While a patrol read is overdue,
one more read record entry is held back (see "Partition interface").

The two entries of slack are taken by the commands already on their way when
ready falls, so a stream of commands into a structure that nothing empties
stops exactly when it is full. For example, WRITEs sent back to back with no
data are accepted until the tag table holds 8, and a WRITE without data
followed by READs fills the command queue with exactly 16 commands.

Ordering
~~~~~~~~

Commands reach the PHY in acceptance order, with the exceptions below. A
WRITE is pending from its acceptance until its PHY write command issues, and
it issues only once both of its host words have arrived.

================================== ===========================================
Requests that meet                 Outcome
================================== ===========================================
READ A after WRITE A               the READ issues after the WRITE and returns
                                   the written data from the DRAM
RETRY A, WRITE A pending           hit on the newest pending WRITE A: the
                                   stripe is answered from the pending-write
                                   SRAM with status FORWARDED and no PHY
                                   command
RETRY A, no WRITE A pending        miss: issued to the DRAM as a read, ahead
                                   of every queued READ and WRITE that has
                                   not started its PHY command by the first
                                   ck_half edge after the RETRY's acceptance,
                                   unless the RETRY waits for a CONFIG
RETRY A, WRITE A issued earlier    miss. A tag stops matching once its PHY
                                   write has issued, although it keeps its
                                   SRAM entry for forwards in progress. A
                                   RETRY accepted at the edge that launches
                                   its WRITE's PHY command misses
RETRY hit before the WRITE's data  the retry waits in the retry queue, outside
                                   the command queue, and the queue goes on
RETRY hit, data arrived            the forward starts only when all four SRAM
                                   rows of the stripe have been written
RETRY and queued CONFIG            a RETRY never passes a CONFIG accepted
                                   before it
two RETRYs                         the order is free. The oldest retry
                                   that can proceed goes first, so a miss
                                   never waits behind a hit whose data is
                                   late; each returns the data as of its
                                   own acceptance
CONFIG and reads                   a CONFIG takes effect only when every read
                                   and retry accepted before it has finished;
                                   later commands wait until its settings
                                   have reached the channel
read data order                    READs and RETRY misses return in issue
                                   order; a forward can overtake them
================================== ===========================================

A RETRY hit takes one issue slot (two ck_half cycles) without a PHY command,
so that a two-cycle gap opens on ``mc_rd``. The forwarded stripe waits in a
one-stripe forward buffer until ``mc_rd`` is free for two consecutive
cycles. A second hit waits while the buffer is full. A tag is freed once its
PHY write has issued, all four of its rows have been copied into the SRAM,
and no forward of it is outstanding.

Read data
~~~~~~~~~

A stripe returns as two host words in consecutive ck_half cycles, low word
first, with ``mc_rd_last`` high on the second. Stripes are never
interleaved. ``mc_rd_tag`` repeats the command's ``mc_cmd_tag``.
``mc_rd_status`` is given for each host word:

======== ========= =========================================================
Value    Name      Meaning
======== ========= =========================================================
0        CLEAN     every beat of the host word decoded with zero syndromes
1        CORRECTED at least one beat corrected, none uncorrectable
2        POISON    at least one beat uncorrectable; data passes unchanged
3        FORWARDED answered from a pending write
======== ========= =========================================================

Without contention, the first PHY word of a host word reaches the host pins
no more than 11 ck_mem cycles after it is sampled at the PHY pins.

Configuration packets
---------------------

A CONFIG's host word is a packet for its own channel. Only bits [63:0] are
read. The opcode is in bits [3:0]:

====== =================== ===============================================
Opcode Name                Fields
====== =================== ===============================================
0      barrier             none; only orders the commands around it
1      set lane map        [49:32] lane map
2      set scrub interval  [63:32] interval in ck_half cycles, 0 stops
                           patrol reads
3      dump park slot      [37:32] slot
4      release park slot   [37:32] slot
others ignored             none
====== =================== ===============================================

Other bits of [63:0] are ignored. A CONFIG takes effect when the channel
passes it to the top. It does so at the first ck_half edge that comes:

* at least two edges after its packet was accepted,
* at least one edge after the PHY command of every WRITE accepted before it,
* at least one edge after the last host word of every READ and RETRY
  accepted before it, and of every patrol read issued before it, whose words
  are timed alike but stay off ``mc_rd``,
* at least five edges after the CONFIG before it took effect.

No CONFIG takes effect at an edge at which a reset keeps PHY commands from
starting (see "Reset timing").

The lane maps and scrub intervals survive a reset of any single domain. They
are cleared only while all three resets are asserted together.

Scrubbing
---------

Each channel has a patrol address, 0 after the three resets together, which
advances by one stripe after each patrol read and wraps. With a non-zero
interval I, a patrol read is requested once I/2 ck_half cycles, rounded down,
have passed, counted from the last patrol read's issue, and takes an issue
slot that has no command waiting. Once I cycles have passed it is forced, and
takes the next issue slot after any waiting RETRY. A forced patrol read still
waits while any RETRY that can issue waits, so a continuous stream of RETRYs
delays it. No patrol read issues while a CONFIG is at the head of the command
queue, that is from the time every READ and WRITE accepted before it has
started its PHY command until its settings have reached the channel. A patrol
read's data never appears on ``mc_rd``. It is decoded with the lane map in
force when it is issued, and parked like any other read, and its events carry
kind 2.

Parking
-------

Every stripe read from the DRAM (READ, RETRY miss or patrol) is written as
it arrives into the channel's staging slot of the park store, one raw PHY
word and its two per-beat uncorrectable flags per row. If any beat of the
stripe is uncorrectable, the slot becomes busy and a new staging slot is
chosen (the lowest free one). Otherwise the slot is written again by the
next stripe. With no slot free, nothing is written and the event reports the
stripe as not parked. A slot stays busy until a release packet frees it, or
until its event is dropped. A dump reads the slot's four rows. Its reads take
the SRAM ahead of the staging writes, and a stripe whose staging row was
lost that way is reported as not parked.

RAS sideband
------------

The sideband carries records of 32-bit words. A word stays on ``ras_data``,
with ``ras_valid`` high, until it is taken or ``rst_qtr_n`` withdraws it.
``ras_data[31]`` is 1 on the first word of each record and 0 on the rest. Bits
[30:28] of the first word give the type, [27:26] the channel, and [25:22] the
number of that channel's dropped events that no earlier first word has
reported (saturating at 15). This count is fixed once the word is on
``ras_data``, so events dropped while it waits there are reported by the
channel's next first word.

===== ======= ================================================================
Type  Name    Contents
===== ======= ================================================================
0     UNCORR  word 0: [21:20] kind (0 READ, 1 RETRY miss, 2 patrol),
              [19:12] uncorrectable beat mask, [11] parked, [10:5] slot.
              word 1: [29:0] stripe address
1     CORR    word 1: [30:0] beats corrected since the channel's last CORR
              record, saturating
2     DUMP    word 0: [21] refused, [10:5] slot. A refused record is this
              word alone. Otherwise 40 data
              words follow, ten per row in row order, each with [30:29]
              the row and [28:0] the next 29 bits of the row's 290 bits
              {flags[1:0], PHY word bits [287:0] as captured}, low bits
              first
===== ======= ================================================================

The event queue holds eight records. A CORR record enters only when at least
three entries are free and at most once every 64 ck_qtr cycles per channel.
When an UNCORR record finds the queue full it is dropped, counted, and its
park slot freed. Its slot is free again for a stripe whose first PHY word is
sampled 16 or more ck_mem cycles after the dropped stripe's last PHY word, or
15 when that last word was sampled at a ck_mem edge that is not a ck_half
edge. A DUMP record that finds the queue full is dropped and counted like an
UNCORR record. A dump requested while another dump of any channel is in
progress is answered with a refused DUMP record. A release of a slot whose
dump is in progress takes effect once that DUMP record has left or been
dropped, so the dump returns the stripe that was parked there, and a stripe
that fails in the meantime is parked in another slot. Nothing behind the
sideband ever stops a channel or a CONFIG packet.

``rst_qtr_n`` alone empties the queue into the dropped counts, frees the park
slots of the records it empties, and restarts record framing. Each record
that it empties adds one to its channel's dropped count, whatever its type,
so a CORR record that is emptied loses the corrected beats that it carried
and counts one. A record whose last word has been transferred has left the
queue, so it is neither emptied nor counted, and its park slot stays busy.
The dropped count in a first word counts as reported once that word has been
transferred, even if the rest of its record is then emptied.

While ``rst_qtr_n`` is low, and until the first sideband word can be
transferred after it rises, UNCORR and DUMP records that have not left are
dropped and counted as at a full queue, and corrected beats wait for the next
CORR record.

Resets
------

Each functional domain has an active-low reset port. The top synchronizes it
with two ck flip-flops, then raises the domain's in-reset flag at once. On
that flag every ready of the channels goes low, and the channels start no PHY
command, SRAM copy or forward read. After a drain, long enough for every
transfer already started to finish, the domain is cleared synchronously. It
stays cleared while the port is low. The flag falls one cycle after the
clear ends.

========== ================================================ ==============
Reset      Clears                                           Minimum length
========== ================================================ ==============
rst_mem_n  read and write pipelines, SRAM port logic,       64 ck_mem
           park slot state
rst_half_n command queue, tags, retry queue, read record,   32 ck_half
           host word buffer, forward buffer, event pairing,
           corrected-beat and dropped counts not yet sent
rst_qtr_n  sideband queue and framing                       8 ck_qtr
all three  the above, plus lane maps, scrub intervals and   64 ck_mem
           patrol addresses
========== ================================================ ==============

When the resets are asserted together, each port must stay low for its own
minimum length, and all three together for 64 ck_mem cycles.

Reset timing
~~~~~~~~~~~~

The table counts edges of each domain's own clock. Edge 1 is the first rising
edge at or after the port changes, and the partitions see the same edges. A
reset held at its minimum length and asserted at any point of a transfer
obeys it exactly.

=================================================== ============= ============== =============
Event                                               ``rst_mem_n`` ``rst_half_n`` ``rst_qtr_n``
                                                    (ck_mem)      (ck_half)      (ck_qtr)
=================================================== ============= ============== =============
port falls: last edge that can start a PHY command  6             6
port falls: last acceptance of a command or word    8             7
port falls: last host word on ``mc_rd``                           launched at 6
port falls: last sideband word transferred                                       6
port falls: park slots freed                        53
port rises: first edge that can start a PHY command first ck_half 8
                                                    edge from 8
port rises: readies high, first acceptance          first ck_half 9
                                                    edge from 10
port rises: first sideband word transferred                                      8 at the
                                                                                 earliest
=================================================== ============= ============== =============

The readies rise at the edge in the table whenever the structures have room
by the rule in "Commands". After ``rst_half_n`` they always have, since it
empties them, so a command offered during the reset is accepted at the ninth
ck_half edge after the port rises. The in-reset flag at the partition falls
one edge before the readies rise, so no transfer is accepted from the flag's
rise to one cycle after its fall.

While ``half_in_reset`` is high, ``mc_rd_valid`` stays low and the read data
of reads in flight is dropped. Their events are still reported. The last host
word on ``mc_rd`` can be the first of its stripe, whose second word is then
dropped.

What each reset leaves
~~~~~~~~~~~~~~~~~~~~~~

``rst_half_n`` loses every command that the channel accepted before it took
effect and had not finished, including the commands accepted between the port
falling and the last acceptance in the table. A WRITE that was accepted but
whose PHY write command was not issued is lost. It never reaches the DRAM, and
the stripe keeps the data of the last WRITE to it whose PHY write command was
issued. A WRITE whose PHY write command was issued is written whole, with its
four data words six edges after the command as always. A CONFIG that took
effect by ck_half edge 6 after the port fell, the last edge that can start a
PHY command, is applied in full, whatever its opcode: its lane map or scrub
interval is set, its dump is answered and its release is done. Any other
CONFIG is lost. Do not send write data for a lost WRITE or CONFIG after the
reset. A RETRY that reaches the channel after the reset finds no pending
WRITE. The records already in the sideband queue are
kept, but the corrected beats and the dropped events that a CORR record or a
first word had not yet carried are discarded.

``rst_mem_n`` alone leaves the ck_half side of every channel in place, so
queued commands, pending WRITEs, their tags and their host words survive it.
READs and WRITEs issued before the flag took effect complete as without the
reset, and their data is returned and written. A copy into the pending-write
SRAM that has started finishes during the drain. Copies not yet started wait
while the flag is high and then continue, and a pending WRITE issues once its
data is complete, as before. The SRAM keeps its contents, so a RETRY that
hits a pending WRITE after the reset is answered with that WRITE's data.

``rst_mem_n`` frees every park slot except those named by UNCORR records
whose words the sideband framer has already formed, from the oldest record in
the queue up to the one in the framer, and the slot of a dump in progress.
Those records leave unchanged, and their slots stay busy until you release
them, as after any other park. A record whose last word was transferred
before the edge in "Reset timing" at which the park slots are freed names a
slot that is free again. Every UNCORR record whose last word is transferred
from that edge on reports in its parked bit whether its slot was kept. The
slot of a dump in progress keeps its stripe until the DUMP record has left or
been dropped, so the dump returns that stripe and a stripe that fails in the
meantime is parked in another slot. The slot is then free, unless one of
those formed records names it. When ``rst_qtr_n`` is asserted as well, every
record that it empties frees its slot, kept or not.

Partition interface
-------------------

Partition ports carry the top's names without the channel number. The
partition adds these ports toward the top. Every one is registered at the
partition's pin, except the clocks and test pins.

============================= ===== ======== ===================================
Port                          Dir   Clock    Meaning
============================= ===== ======== ===================================
``ck_mem``, ``ck_half``       in    (clock)  from the top's clock root
``rst_mem_n``, ``rst_half_n`` in    own      synchronized domain clears
``mem_in_reset``              in    ck_mem   ck_mem domain in-reset flag
``half_in_reset``             in    ck_half  ck_half domain in-reset flag
``half_phase``                in    ck_mem   see Clocks
``pw_req_valid``              out   ck_mem   pending-write SRAM request
``pw_req_write``              out   ck_mem   1 copy write, 0 forward read
``pw_req_addr[5:0]``          out   ck_mem   row: {tag[3:0], host word, half}
``pw_req_data[255:0]``        out   ck_mem   row data for a copy
``pw_rd_valid``               in    ck_mem   forward read row returned
``pw_rd_data[255:0]``         in    ck_mem   forward read row
``park_valid``                out   ck_mem   raw PHY word of a read stripe
``park_row[1:0]``             out   ck_mem   PHY word index in the stripe
``park_data[287:0]``          out   ck_mem   raw PHY word as captured
``park_flags[1:0]``           out   ck_mem   uncorrectable flag of each beat
``ras_ev_valid``              out   ck_half  stripe with a corrected or
                                             uncorrectable beat
``ras_ev_fail``               out   ck_half  some beat uncorrectable
``ras_ev_kind[1:0]``          out   ck_half  0 READ, 1 RETRY miss, 2 patrol
``ras_ev_addr[29:0]``         out   ck_half  stripe address
``ras_ev_beats[7:0]``         out   ck_half  uncorrectable beat mask
``ras_ev_corr[3:0]``          out   ck_half  corrected beats in the stripe
``scrub_req``                 in    ck_half  patrol read wanted
``scrub_force``               in    ck_half  patrol read overdue
``scrub_addr[29:0]``          in    ck_half  patrol stripe address
``scrub_ack``                 out   ck_half  patrol read issued, one cycle
``cfg_valid``                 out   ck_half  CONFIG packet, one cycle
``cfg_data[63:0]``            out   ck_half  packet bits [63:0]
``cfg_done``                  in    ck_half  packet applied, one cycle
``cfg_lane_map[17:0]``        in    ck_half  the channel's lane map
============================= ===== ======== ===================================

The partition's reset pins carry the top's synchronized clears and in-reset
flags, with the timing of "Reset timing". Each flag rises at least the drain
ahead of its clear (48 ck_mem cycles for ``rst_mem_n`` and 27 ck_half cycles
for ``rst_half_n``), the clear stays low while the port is low, and the flag
falls one cycle after the clear ends. At the partition's pins the rows of
"Reset timing" count from the edge R at which a flag rises there and the edge
F at which it falls, in the flag's own clock:

=================================================== ================= =================
Event                                               ``mem_in_reset``  ``half_in_reset``
                                                    (ck_mem)          (ck_half)
=================================================== ================= =================
flag rises: last edge that can start a PHY command  last ck_half edge R + 1
                                                    up to R + 1
flag rises: last acceptance of a command or word    last ck_half edge R + 2
                                                    up to R + 3
flag rises: last host word on ``mc_rd``                               launched at R + 1
flag falls: first edge that can start a PHY command first ck_half     F + 2
                                                    edge from F + 2
flag falls: readies high, first acceptance          first ck_half     F + 3
                                                    edge from F + 4
=================================================== ================= =================

Pending-write SRAM port
~~~~~~~~~~~~~~~~~~~~~~~

The pending-write SRAM (64 rows of 256 bits) serves one request per ck_mem
cycle in request order, so a forward read issued after a copy write sees its
data. Each host word is copied as two rows on consecutive ck_mem edges, half 0
launched at a ck_half edge and half 1 at the ck_mem edge after it. A forward
read requests the four rows of its tag in the order host word 0 half 0, half
1, host word 1 half 0, half 1, on four consecutive ck_mem edges.

A forward read's row returns on ``pw_rd_*`` a fixed number of ck_mem edges L
after its request: ``pw_rd_valid`` is launched at the Lth ck_mem edge after the
edge that launched ``pw_req_valid``. The top's ``pw_store`` gives L = 3. The
partition takes any fixed L from 1 to 8, with the rows arriving on either
phase of ck_half, because it holds each row for a second cycle before its
forward buffer loads it between ck_half edges.

The tag in ``pw_req_addr`` follows these rules, so that you can check the
reuse of an entry at the pins:

========================= ==================================================
Rule                      Edges
========================= ==================================================
allocation                a WRITE accepted at ck_half edge A takes the lowest
                          free tag at edge A + 1 (ck_half), as it leaves the
                          pin register
copy of a host word       starts two ck_mem edges before the row of half 0
forward                   starts two ck_mem edges before its first row
tag free                  two ck_mem edges after the last of: the PHY write
                          command, the start of each host word's copy, and one
                          ck_half cycle after the start of the last forward.
                          Every RETRY that hit the tag must have started its
                          forward.
========================= ==================================================

A tag that becomes free at the edge at which a WRITE is allocated is not yet
free for it. ``rst_half_n`` frees every tag.

Other center-side ports
~~~~~~~~~~~~~~~~~~~~~~~

Park rows of one stripe arrive in four consecutive ck_mem cycles, in PHY word
order, for every stripe read from the DRAM. ``cfg_done`` is asserted no earlier than the cycle in which
``cfg_lane_map`` carries the new map at the partition's pins. After each
``scrub_ack`` the partition ignores ``scrub_req`` and ``scrub_force`` for six
ck_half cycles, which covers the round trip through the top's registers. While
a patrol read is overdue, the partition holds one more read record entry back
from ``mc_cmd_ready``, so that a stream of READs can't keep the patrol out.
