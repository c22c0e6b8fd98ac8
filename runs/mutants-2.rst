mutants-2: both draws on the committed configurations after the reset fixes
==========================================================================

The RTL of ``ras_collect`` and the check in ``park_store`` were changed for
the two runs that failed in mutants-1:

* ``ras_collect`` now starts emptying the sideband queue one ck_qtr cycle
  after ``rst_qtr_n``'s flag rises. The port still transfers the word that
  it offers in the cycle in which the flag rises, and a record whose last
  word goes then must leave as taken. Before, the queue emptied that record
  first, freed its park slot and counted it dropped, and the late
  ``taken_seen`` then popped an empty queue. A new assertion checks that no
  record leaves an empty queue.
* ``park_store``'s check that a dump read never lands on a ck_half edge was
  armed by any low ``clear_n``, which a random start can give before the
  divider is synchronized. It is now held off in a cycle where ``mem_phase``
  fails to alternate and until the next reset after such a cycle, as the
  interface specification holds the resets around a ``div_sync`` that moves
  the phase.

Commands, from the working tree with these changes and the committed
configurations (no run left out)::

  signoff run signoff/lamprey_ecc.toml --only bench -j 6
  signoff run signoff/lamprey_channel.toml --only bench -j 6
  signoff run signoff/lamprey_ecc.toml --only coverage,mutants -j 6
  signoff run signoff/lamprey_channel.toml --only coverage,mutants -j 5

Results::

  lamprey_ecc      PASS bench 16 of 16, 171 s; coverage lines 99.8%, branches 99.4%
                   mutants all 29 of 30, control 16 of 20, 573 s
  lamprey_channel  PASS bench 16 of 16, 164 s; coverage lines 100%, branches 100%
                   mutants all 29 of 30, control 18 of 20

``test=reset_qtr`` now passes at both levels, and the random-start
``test=reset_mem`` (seed 11) of the partition's configuration passes.

Survivors
---------

The same as in mutants-1, where each is explained: partition 5, 96 and 109;
top 1, 90, 91, 93 and 108. Top 1 is caught by the partition's own bench at
other pending-write latencies, which counts only for the partition's draw.

Phase checks on planted faults
------------------------------

``make bench-cases`` (part of ``make ci``) runs the two bad inputs in
``tests/cases/bench`` through signoff's bench check (the top's bench) and
coverage check (the partition's own bench, an extra bench), and requires each
to fail with its expected text.
