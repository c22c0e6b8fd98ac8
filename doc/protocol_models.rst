Lamprey-ECC protocol models
===========================

The channel's command path lets a RETRY go ahead of queued writes, answers a
RETRY from the pending-write SRAM while the WRITE it matches may still wait
for data, and holds commands behind a CONFIG until the new lane map is in
force. These orderings were model-checked in Murphi before the command path
RTL was written. Two models cover them:

* ``model/channel_messages.m``, the message model. The memory controller,
  the channel and the DRAM exchange READ, WRITE, write data, RETRY and
  CONFIG as atomic steps in any interleaving.
* ``model/command_pipeline.m``, the pipeline model. The command path
  advances one ck_half edge per step, with every table and port register of
  the path and only the stalls and bypasses of the Lamprey-ECC interface
  specification.

Running the models
------------------

You need the Debian package ``rumur`` and gcc. ``make model`` generates each
verifier, compiles it with ``gcc -O2 -mcx16`` and runs it with four threads.
It stops with an error if rumur or the compiler fails, if a model finds an
error, or if a run takes more than 300 s (``MODEL_TIMEOUT``). When every run
passes, it writes ``build/model/PASS`` with one line per run. The models
are not part of CI.

``make model-faults`` builds each fault variant described below and fails
unless every one of them gives a counterexample with the expected error
message. Each trace is kept in ``build/model/NAME.trace`` and the full
output in ``build/model/NAME.log``.

A variant is selected by the constant ``FAULT``, and a size by the
constants at the top of each model. The make fragment sets both with sed and
checks that each setting took effect before it runs the checker.

Results
-------

=================== ========================================== =========== ======
Run                 Size                                            States   Time
=================== ========================================== =========== ======
messages            2 stripes, 2 tags, queue 2, retry queue 2,     470,168    8 s
                    read record 2, host buffer 1 stripe,
                    forward buffer 1
messages-buffer2    as messages, host buffer 2 stripes             981,688   16 s
pipeline            2 stripes, 3 tags, queue 3, retry queue 3,   2,701,909  152 s
                    read record 3, host buffer 4 words,
                    forward buffer 1
pipeline-deep       as pipeline, 4 tags, queue 4, host buffer   29,180,189  205 s
                    3 words, without the completion proof
=================== ========================================== =========== ======

The states are those after symmetry reduction over the two stripe
addresses. The times are wall-clock times on four threads. Most of the
pipeline run is spent in the completion proof, since the state search
itself takes about 17 s.

What the models check
---------------------

Both models carry reference state for the memory controller: the last value
accepted for each stripe, the lane map set by the last CONFIG accepted, and,
for each READ and RETRY in flight, the value and map in force when it was
accepted.

=========================== ================================================
Check                       Error when
=========================== ================================================
data                        a READ or RETRY returns a value other than that
                            of the last WRITE to its stripe accepted before
                            it. The pipeline model checks all four rows of a
                            forwarded stripe.
order                       a READ or WRITE reaches the DRAM out of
                            acceptance order (message model)
RETRY and CONFIG            a RETRY is issued or forwarded while a CONFIG
                            accepted before it has not been applied
lane map                    a read is decoded with a map other than the one
                            in force at its acceptance
unexpected message          read data arrives for a memory-controller tag
                            with no read outstanding, DRAM data arrives with
                            no read issued, or write data arrives with no
                            WRITE or CONFIG accepted (the last in the
                            pipeline model)
overflow                    a command, host word or read enters a full table
                            (pipeline model, which applies the ready rule)
mc_rd collision             a forwarded stripe and DRAM data drive mc_rd in
                            the same cycle (pipeline model)
forward gap                 a forwarded stripe has not started on mc_rd by
                            the cycle in which the gap of its own issue slot
                            arrives (pipeline model)
deadlock                    a state has no move except to itself
completion                  from some reachable state, no sequence of moves
                            that keeps the memory controller's rules leads
                            to every accepted command being complete
=========================== ================================================

The completion check is a Rumur liveness property: from every reachable
state, a state with every table empty must remain reachable. The model's
memory controller may withhold commands and write data at will, but it can
also send every host word it owes and no new command. A failure therefore
means that the channel hangs however the controller behaves within its
rules.

Message model
-------------

Every step of the message model is one message or one action of one party:

* the memory controller sends READ, WRITE (value 1 or 2), RETRY or CONFIG
  (map 0 or 1) whenever the channel has room, and sends write data and
  CONFIG packets in command order;
* the channel takes a host word into its buffer, copies a host word into
  the pending-write SRAM, issues a RETRY miss, starts a forward of a RETRY
  hit, issues the READ or WRITE at the head of the command queue, or applies
  the CONFIG at its head;
* the DRAM returns read data in issue order, and the channel decodes it and
  returns it, or returns a forwarded stripe.

A stripe's data is one message and one SRAM copy in this model. Retries
always take priority over the command queue, in the sense that the queue
head moves only when no retry can proceed.

Pipeline model
--------------

One step is one ck_half edge. The memory controller chooses, for that
edge, no command or one command, and whether to send the next host word.
Each written stripe carries the value 1 or 2, alternating per stripe
address, in both host words, and the DRAM and SRAM start at 0.

The model holds these registers and tables:

* the command pin register, the write pin register, and the
  ``mc_cmd_ready`` and ``mc_wr_ready`` registers;
* the command queue (READ, WRITE, CONFIG), in order;
* the tag table, with per-tag valid, stripe address, newest, issued, number
  of host words arrived, number of rows copied and number of forwards
  outstanding, and the allocation order;
* the retry queue, with the compare result and the number of CONFIGs ahead
  of each entry;
* the read record, with the age of each issued read;
* the host word buffer, each word with its tag, word index, copied and
  consumed bits;
* the one-stripe forward buffer, with its four rows;
* the pending-write SRAM (three or four entries of four rows) and the DRAM;
* the issue pace, the lane map and the CONFIG in progress.

The model uses these timing conventions. Every decision at an edge is made
from the registers as they stood before that edge.

=============================== ==============================================
Item                            Model timing
=============================== ==============================================
ready registers                 computed from the table fill and the pin
                                register before the edge
tag compare                     while the RETRY is in the pin register,
                                against the tags before the edge
issue pace                      a READ, WRITE, RETRY miss or RETRY hit takes
                                an issue slot, and no slot follows a used one
PHY read to mc_rd               first host word 4 edges after the PHY
                                command, second word one edge later
SRAM port                       two row requests per edge, served in request
                                order. Forward rows first, then one host word
                                (two rows) of copy.
forward rows returned           2 edges after the last row request
CONFIG                          applied and ``cfg_done`` 2 edges after it is
                                sent to the top
=============================== ==============================================

The read latency of 4 edges is the shortest at which a forward still meets
its gap. With 3 edges the model reports a forward that misses its gap. The
real latency is longer, which only adds margin.

Design rules
------------

The models needed these decisions, which the specification left open or
stated otherwise. The command path RTL must follow them.

1. A RETRY is compared with the tags in the cycle it spends in the pin
   register, and the result (the tag or a miss) is stored with it in the
   retry queue. It is never compared again, so a WRITE accepted after it can
   never answer it, even if the RETRY then waits for a CONFIG.
2. A tag matches when it is valid, has the retry's stripe address, is the
   newest tag for that stripe and has not issued. The newest bit is set at
   allocation and cleared when a later WRITE to the same stripe is
   allocated. At most one tag matches, so no priority select is needed.
3. A hit adds one to its tag's forward count in the edge that moves the
   RETRY out of the pin register. The tag free logic looks at the count
   after that addition, so a tag whose write issues in the same edge is
   kept.
4. A tag is freed only when its PHY write has issued, all four of its rows
   have been copied into the SRAM, and its forward count is zero. A tag
   freed before its copies finish can be reused, and the old copy then
   marks the new write as copied (see "Tag freed before its copies" below).
5. A forward stops holding its tag in the edge in which its fourth row read
   is requested. The SRAM serves requests in order, so a copy for a reused
   entry can only follow the forward's reads.
6. The retry queue serves its oldest entry that can proceed. A RETRY miss is
   not held behind an older hit that waits for data, copies or the forward
   buffer. Two RETRYs are therefore answered in acceptance order only when
   the older one does not wait. A strictly first-in first-out retry queue
   returns stale data (see "Miss held behind a waiting hit" below).
7. Each retry queue entry counts the CONFIGs ahead of it at acceptance (in
   the command queue or in progress) and proceeds only when the count has
   reached zero. The count drops by one on each ``cfg_done``.
8. A CONFIG at the head of the command queue is sent to the top once its
   packet is in the host word buffer, no read is in the read record or the
   forward buffer, and no retry without a CONFIG ahead of it is waiting. The
   command queue then waits for ``cfg_done``.
9. A retry that can proceed takes the next issue slot ahead of the command
   queue head. A retry that cannot proceed never holds up the command queue.
10. A RETRY hit takes its issue slot when it leaves the retry queue, not
    when it is accepted. Its forward read starts in the same edge and takes
    both SRAM request slots for two cycles, ahead of every copy.
11. A forwarded stripe starts on ``mc_rd`` in the first cycle in which
    ``mc_rd`` is free in that cycle and the next. Its own slot guarantees
    such a pair, provided the SRAM round trip plus two ck_half cycles does
    not exceed the ck_half cycles from a PHY read command to its first host
    word on ``mc_rd``.
12. A WRITE issues once both of its host words are in the buffer, whether or
    not they have been copied. A host word leaves the buffer when it has
    been copied and its WRITE has issued, or its CONFIG has been sent.
13. The rule of two free entries beyond the pin register is exactly enough
    when the ready register is loaded from the table fill before the edge.
    With one free entry, the read record overflows.

What the models leave out
-------------------------

* Patrol reads, parking, RAS events, resets and the decoder itself. A lane
  map is represented only by its identity (0 or 1).
* Table sizes are far below the design's (16 queue entries, eight tags, four
  retries, 16 reads, eight host words). The design has ``PENDING_ENTRIES /
  2`` tags, eight with its 16 pending-write entries, because each tag holds
  a stripe of two entries. The sizes above are small ones at which the
  faults below appear.
* The message model has no timing, no issue pace, no SRAM port limit, no
  ``mc_rd`` port and no ready rule. A stripe's write data is one message.
* The pipeline model writes the DRAM when the WRITE command issues, and
  does not model the PHY write data six ck_mem edges later or any DRAM
  timing. The encoder takes the host words at issue.
* Stripe values alternate per address, so two successive writes to a
  stripe always differ and the same value is never written twice in a row.
* When a tag is freed its four SRAM rows are set to 0, because the entry
  may be reused at any later cycle. A fault that frees a tag too early
  therefore shows at once, without waiting for the reuse.
* The memory controller takes the lowest free read tag.
* The pipeline-deep run skips the completion proof, because that proof
  takes more than 300 s at that size. It still checks data, the lane map,
  the RETRY and CONFIG order, overflow, the forward gap and deadlock.

Fault variants
--------------

Each variant puts back one fault of the Lamprey-ECC design review, or one
of the faults found while these models were written. ``make model-faults`` runs
the variants in the table, each at the model size shown, and expects the
error given.

=========================== ============= ============================== =================
Variant (``FAULT_...``)     Review        Runs                           Error
=========================== ============= ============================== =================
``NO_DATA_WAIT``            DR-1          messages, pipeline             data
``FREE_AT_ISSUE``           DR-1          messages, pipeline             data
``RETRY_IN_QUEUE``          DR-1, DR-19   messages, pipeline deep        deadlock
``READY_ONE_FREE``          DR-2          pipeline                       overflow
``NO_GAP``                  DR-3          pipeline                       forward gap
``COPY_FIRST``              DR-3          pipeline                       forward gap
``RETRY_PASSES_CONFIG``     DR-5          messages, pipeline             RETRY and CONFIG
``CONFIG_NO_DRAIN``         DR-5          messages, pipeline             lane map
``MATCH_AFTER_ISSUE``       DR-17         messages, pipeline             data
``FORWARD_ON_ARRIVAL``      DR-18         messages, pipeline             data
``FREE_BEFORE_COPY``        rule 4        messages                       data
``RETRY_FIFO``              rule 6        messages, host buffer 2        data
=========================== ============= ============================== =================

The message model has no timing, so the DR-3 variants and the ready rule
run in the pipeline model only. Two variants were also run on the
pipeline model at its base size without a result, and are not part of
``make model-faults``. ``FREE_BEFORE_COPY`` finished its state search
(about 24.7 million states) without a counterexample, and its completion
proof was cut off at 300 s. There a copy lags its WRITE only while a forward
holds the SRAM port. ``RETRY_FIFO`` passed (2,662,423 states), because there
a hit waits for its copies only a cycle or two after its data, and a later
WRITE could only overtake the waiting miss while another forward holds the
port, which needs a third retry. ``RETRY_IN_QUEUE`` needs two writes and
two retries outstanding together, which the ready rule allows in the
pipeline model only with four tags and a queue of four.

Counterexamples as testbench cases
----------------------------------

Each case below is a counterexample that a model found, as kept in
``build/model/*.trace`` by ``make model-faults`` (single-threaded, so the
traces repeat). Stripes are A and B, cycle numbers count ck_half cycles
from the first cycle with ``mc_cmd_ready`` high, and w0 and w1 are the two
host words of a WRITE's data, sent in command order. Each case says what
the correct design must do. Several of them depend on cycle spacing, so the
testbench should also run each one with the data or the later commands
moved by one to four cycles. The testbench's retry run replays "Tag freed
before its copies" and "Miss held behind a waiting hit" with the later
commands moved by zero to four cycles, and sends the RETRY of "Forward
released by the last data word" one to four ck_half cycles after the last
data word.

Tag freed before its copies (rule 4, message model)
  WRITE B (value 1) and its data are accepted, and it issues before its
  data has been copied, as can happen while a forward holds the SRAM port.
  WRITE A (value 2) and RETRY A follow before A's data. If B's tag was freed
  at issue, A gets the same entry, B's late copy marks A as copied, and
  RETRY A returns 1 as FORWARDED. RETRY A must wait for A's own copies and
  return 2.

Miss held behind a waiting hit (rule 6, message model)
  WRITE B (value 1), RETRY B, RETRY A and WRITE A (value 1) are accepted in
  that order, then the data of both WRITEs. Both WRITEs issue while RETRY B
  still waits for B's copy. With a first-in first-out retry queue, RETRY A
  waits behind RETRY B, reaches the DRAM after WRITE A and returns 1. RETRY
  A is a miss on a stripe with no write accepted before it and must return
  the old data, 0 in the model.

Retry answered before its write data (DR-1)
  Cycle 1 WRITE A with no data, cycle 2 RETRY A. RETRY A must wait in the
  retry queue and return A's data as FORWARDED only after both host words
  have arrived and been copied. Without the wait it returns the SRAM
  entry's old contents.

Tag freed under an outstanding forward (DR-1)
  Cycle 1 WRITE A with w0, cycle 2 w1, cycle 3 RETRY A. The RETRY's compare
  falls in the cycle in which WRITE A issues, so it hits. The tag must stay
  allocated until the forward has requested its four rows. The model counts
  a freed entry's rows as overwritten. In the testbench, follow with WRITE B
  and its data at once, so that an entry freed too early is reused before
  the forward reads it.

Two waiting retries (DR-1, DR-19)
  Cycle 1 WRITE A, cycle 2 WRITE B, cycle 3 RETRY B with A's w0, cycle 4
  RETRY B with A's w1. Both retries wait for B's data. WRITE A must issue,
  ``mc_wr_ready`` must rise again, B's data must be taken, and both retries
  must return B's data. With the second retry held ahead of the command
  queue, WRITE A can't issue, the host word buffer stays full and the
  channel hangs with ``mc_wr_ready`` low. This run uses four tags, a queue
  of four and a buffer of three host words. In the message model the same
  hang comes with a CONFIG held behind the second retry.

Hit without a gap (DR-3)
  Cycle 1 WRITE A with w0, cycle 2 w1, cycle 3 RETRY A, cycle 5 READ B. The
  RETRY hit must take an issue slot, so that READ B issues two cycles later
  and the forward returns on ``mc_rd`` in the gap that the slot opened. If
  the hit takes no slot, READ B issues in the next cycle and its data takes
  the gap.

Forward read behind copies (DR-3)
  Cycle 1 WRITE A, cycle 2 RETRY B with A's w0, cycle 3 A's w1, cycle 4
  RETRY A, cycle 5 WRITE B with its w0. The forward read for A must take
  the SRAM port ahead of the copy of B's w0 and return A in its gap. With
  copies first, the forward is late for its gap.

RETRY behind a CONFIG (DR-5)
  Cycle 1 CONFIG with its packet withheld, cycle 2 RETRY B. RETRY B must not
  be issued until the CONFIG has been applied, and it must be decoded with
  the new map.

CONFIG with a read in flight (DR-5)
  Cycle 1 READ A, cycle 2 CONFIG with its packet. The CONFIG must wait until
  A's data has been returned, and A must be decoded with the old map.

Retry after an issued write (DR-17)
  Cycle 1 WRITE A with w0, cycle 2 w1, cycle 3 RETRY A, cycle 6 RETRY A,
  cycle 7 WRITE A, cycles 8 and 9 its data, cycle 13 RETRY A. Both WRITEs
  issue, and the first tag is kept for a forward. The last RETRY must miss,
  go to the DRAM and return the second value. With a match after issue it
  returns the first value as FORWARDED.

Forward released by the last data word (DR-18)
  Cycle 1 WRITE A with w0, cycle 2 RETRY A with w1. The forward must not
  start until both rows of w1 are in the SRAM, and it must return A's data
  in all four rows. Released by the data-arrived bits, it returns the old
  contents of the last rows.

Ready with one free entry (DR-2)
  READs on consecutive cycles from reset, until ``mc_cmd_ready`` falls.
  With ready given on one free entry beyond the pin register, one READ more
  than the read record holds is accepted. With two free entries,
  ``mc_cmd_ready`` falls in time and no table overflows.
