Lamprey-ECC design review
=========================

The plan review was made before design work began, against the requirements.
It worked concrete cases through the plan in ordinary traffic, at limits,
errors and mode changes, and against the area, pin, timing and power budgets,
and found DR-1 to DR-16. A second plan review found DR-17 to DR-21. Each fix below is part of the Lamprey-ECC
interface specification or of the design plan.

The last column names the testbench run (by its ``test=`` plusarg), the
protocol models (``make model``, the message model and the pipeline model),
or the run that shows the fix, with its result.
Every bench run named in the plan review's table passes at both levels on
the RTL of commit 1d5ff52 (runs/mutants-2, 16 of 16 bench items at each
level), and each is part of every CI run. The protocol models' results are
given in the Lamprey-ECC protocol models.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A WRITE to X is accepted ahead of its data. A RETRY to X hits its tag
       and returns what the pending-write entry held before, with status
       FORWARDED. A tag freed when its PHY write issues can also be reused
       while a forward is still reading its entry.
     - Each tag has two data-arrived bits. A retry on a tag whose data is
       incomplete waits outside the command queue, where it can't block the
       writes that bring that data. A tag is freed only after its PHY write
       has issued and no forward of it is outstanding. The memory controller
       sends the data of accepted writes without waiting for reads.
     - ``test=retry``, ``make model``
   * - DR-2
     - serious
     - With one tag free, WRITEs in two consecutive cycles both see
       ``mc_cmd_ready``, because ready is computed before the command in the
       pin register is counted. READs queued behind a WRITE that waits for
       data can fill the command queue without limit.
     - ``mc_cmd_ready`` is high only while the command queue, tag table,
       retry queue and read record each keep two free entries beyond the pin
       register's command. ``mc_wr_ready`` follows the same rule for the
       host word buffer.
     - ``test=ordering``, ``test=random``
   * - DR-3
     - serious
     - At full read rate ``mc_rd`` is busy in each ck_half cycle and has no
       ready. The two host words of a forwarded retry collide with DRAM
       data. At full write rate the copies take all cycles of the
       single-port pending-write SRAM, and a forward read gets no slot.
     - A RETRY hit takes one issue slot without a PHY command, which opens a
       two-cycle gap on ``mc_rd``. The stripe waits for the gap in a
       one-stripe forward buffer. The forward read takes the SRAM ahead of
       the copies, with ``mc_wr_ready`` low while copies wait.
     - ``test=retry``, ``test=workload``
   * - DR-4
     - serious
     - With a second dead lane every stripe fails. One two-word event per
       stripe is twice the sideband's rate, and the 64 park slots fill in
       213 ns and are overwritten while their events or dumps wait. A
       rst_qtr_n between the two words of an event misframes all later
       words.
     - A stripe is parked only into a free slot, and otherwise its event
       reports it as not parked. ``ras_data[31]`` marks the first word of
       each record. A saturating dropped-event count per channel leaves with
       the next record. A dump requested during another is refused with
       status. rst_qtr_n alone empties the queue into the counts. Nothing
       behind the sideband stops a channel. DR-20 and DR-21 later changed
       the slot rule and the event rate.
     - ``test=ras``, ``test=reset_qtr``
   * - DR-5
     - serious
     - WRITE W waits for data, a CONFIG marks lane 7, and RETRY A passes both
       and is decoded with the old map. A map change also reaches reads
       already in flight. rst_half_n alone clears the maps while the lanes
       stay dead, and about 6% of double errors then pass as single ones.
     - A RETRY never passes a CONFIG accepted before it. A CONFIG takes
       effect once every earlier read has finished, and later commands wait
       until its settings reach the channel. Lane maps and scrub intervals
       are cleared only by all three resets together.
     - ``test=config``, ``test=reset_half``
   * - DR-6
     - serious
     - The divider counter powers up in any state. In half of all power-ups
       ck_half is one ck_mem cycle off the neighbours' 600 MHz clock, and
       every ck_half port has 83 ps instead of 833 ps. With ck_half from bit
       0 and ck_qtr from bit 1, ck_qtr rises one ck_mem cycle after ck_half,
       while timing assumes common edges.
     - ``div_sync``, shared with the neighbours' dividers, loads the counter.
       The fix as first worded (ck_qtr as bit 1, with bit 1 toggling where
       bit 0 rises) still put ck_qtr's rise on a falling edge of ck_half, so
       the counter counts up and both divided clocks are inverted bits.
       An assertion in ``clock_root`` checks every ck_qtr rise. After the
       first clock tree run, ``div_sync`` is registered on the ck_mem tree
       before it loads the counter, because the counter's flops at the root
       could not meet a budget counted from the registers' mean arrival.
     - ``test=clocks`` (passes); own ``flat_timing`` (fails on the 4.12:1
       layouts, top-signoff-1)
   * - DR-7
     - serious
     - rst_half_n alone after READ A has issued: A's data returns after the
       reset and is delivered to the next READ with good status. rst_mem_n
       between the second and third PHY words frames the rest of the stripe
       into the next one. rst_mem_n between a PHY write command and its data
       leaves the DRAM write without data.
     - The in-reset flag rises from the synchronizer, and readies and PHY
       issue stop at once. The domain is cleared after each issued transfer
       has finished, and each reset's minimum length covers that drain.
     - ``test=reset_mem``, ``test=reset_half``, ``test=reset_all``
   * - DR-8
     - serious
     - Moving ``PENDING_ENTRIES`` from 32 to 16 removes only 3,000 to 6,000
       cells and only lowers the count, while placement adds about 20,000
       port buffers plus clock trees and hold cells to the synthesized
       count.
     - Planned sizes are placed cells, predicted from the first synthesis
       plus port buffers and the cells that the first placement adds. The
       parameter only trims. A larger difference corrects the planned size,
       and the design is not padded or cut.
     - ``runs/size.rst``, channel-place-6, top-place-5
   * - DR-9
     - minor
     - ck_mem and ck_half split at the root, and 5% OCV applies to both
       insertions. With up to 80 ps of crossing skew, hold fails at the fast
       corner on about 1,500 crossing bits per channel.
     - Every ck_mem register on a ck_half crossing loads only between
       ck_half edges, and those paths carry a multicycle hold of one ck_mem
       cycle with its reason and an assertion. The few other crossings get
       hold cells, counted in the cell budget.
     - ``test=clocks`` (passes); own ``crossing_skew`` and ``flat_timing``
       (fail on the 4.12:1 layouts, top-signoff-1)
   * - DR-10
     - minor
     - The typical-only fakeram hold of 50 ps plus 8 ps of uncertainty is
       more than the fast-corner clock-to-output of the scan flop in front of
       the SRAM pin. The plan's reason for retiming was also wrong, because
       the 200 um wire is about 100 ps, not a cycle.
     - Each SRAM clock pin leads its input registers by 25 ps at the fast
       corner, or the hold cells are counted. Retiming is kept to separate
       the 240 ps derated access from the wire.
     - own ``flat_timing`` (fails on the 4.12:1 layouts, top-signoff-1);
       the SRAM leads at FF in top-cts-10
   * - DR-11
     - minor
     - A counter clocked from the raw ``ck_mem`` port is not on ck_shift in
       shift mode. Behind the mux, the divided clocks pass one mux more than
       a delay matched to clock-to-output alone.
     - The counter is clocked from the ck_mem mux output, and the ck_mem
       delay matches clock-to-output plus a second mux.
     - own ``crossing_skew`` (fails at 126.7 ps on the 4.12:1 layouts,
       top-signoff-1)
   * - DR-12
     - minor
     - The counter has no reset. It stays unknown in a four-state
       simulation, and no divided clock leaves X.
     - That simulation pulses ``div_sync`` before the resets end.
     - own ``fourstate`` (passes, 33 of 33 control outputs known,
       top-signoff-1)
   * - DR-13
     - minor
     - The plan's widths add to 608 um. A 290 um center slot is at 54%, and
       no region gives the top its 52%.
     - The outline is 618 x 140 um with a 300 um slot. The top's utilization
       is its cell area plus SRAM area over the slot.
     - floorplan check in CI (passes, every CI run since ci-16f9a5b)
   * - DR-14
     - minor
     - ``half_phase`` registered at the partition pin arrives one cycle late
       and inverted. A registered ``scan_en`` would itself shift.
     - Clock and test pins are not registered. The top drives
       ``half_phase`` one cycle early, and its meaning is defined at the pin
       register's output.
     - ``test=clocks``, ``test=workload``
   * - DR-15
     - minor
     - The plan counted 8 ck_mem cycles of read latency, leaving out the
       wait for a ck_half edge, which makes it 9 on one phase.
     - The latency is counted on both phases with that wait. The design
       plan's count is 7 and 8 cycles, under the limit of 11.
     - ``test=workload``, with an even and an odd PHY read latency
   * - DR-16
     - minor
     - The requirements call one codeword a beat, and the plan called the
       288-bit word a beat.
     - A beat is one codeword, and the 288-bit word is a PHY word.
     - the interface specification's terms, no test needed

Second plan review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - serious
     - WRITE A (data 1) is pending when RETRY A hits it, and the forward
       waits for its gap. WRITE A (data 2) is then accepted and both writes
       issue. The second tag is freed and the first is kept for its forward.
       A later RETRY A matches only the first tag and returns data 1 as
       FORWARDED, although the DRAM already holds data 2.
     - A tag stops matching once its PHY write has issued. It keeps its SRAM
       entry until the forwards in progress have finished.
     - ``test=retry``, ``make model``
   * - DR-18
     - serious
     - RETRY A waits for WRITE A's data. The second host word sets the last
       data-arrived bit and releases the retry, while that word is still on
       its way into the SRAM as two rows. The forward read takes the port
       first and returns an older row as FORWARDED. The fault depends on
       cycle spacing, and a retry a few cycles later passes.
     - A forward starts only when all four SRAM rows of its stripe have been
       written. The data-arrived bits only release the WRITE.
     - ``test=retry``, with the retry at each cycle offset from the last
       data word, ``make model``
   * - DR-19
     - serious
     - WRITEs W0 to W7 are accepted before any data. RETRY R1 hits W7 and
       fills the only holding register, and RETRY R2 hits W6 and waits in the
       command queue ahead of every WRITE. The host word buffer fills, W0
       can't issue past R2, ``mc_wr_ready`` stays low, and the channel hangs.
     - A RETRY that can't proceed waits in a four-entry retry queue outside
       the command queue, and queued READs and WRITEs go on. The retry queue
       is one of the structures in the ``mc_cmd_ready`` rule.
     - ``test=ordering``, ``make model``
   * - DR-20
     - serious
     - Stripe X is parked in slot 0 and its event leaves. The slot is then
       free, and stripe Y is parked in it before the dump request for X
       arrives. The dump returns Y's raw words as X's, although 63 other
       slots may be free.
     - A slot stays busy until a release packet frees it, with or without a
       dump first, or until its event is dropped.
     - ``test=ras``
   * - DR-21
     - serious
     - With one dead lane in channel 0, nearly every stripe at full read rate
       has corrected beats and sends an event every 3.33 ns, while the
       sideband needs 6.66 ns per event. The queue stays full, an
       uncorrectable event from channel 3 is only counted and its address
       lost, and its park slot is never freed. After 64 of these, channel 3
       parks nothing. Records emptied by rst_qtr_n leak their slots too.
     - Corrected beats are summed per channel and sent as CORR records, at
       most one per channel every 64 ck_qtr cycles and only while three queue
       entries are free, which keeps room for UNCORR records. A dropped
       UNCORR record frees its slot, and so does each record that rst_qtr_n
       empties.
     - ``test=ras``, ``test=reset_qtr``

Clock distribution review
-------------------------

A review of the plan's clock distribution, section "Clock distribution",
was made against the requirements and the plan alone, before the structure
was built. It found CR-1 to CR-12. The last column names the run that
shows the fix, or says that the row is open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - high
     - The measured column adds to 784 ps on ck_mem without the balance
       buffers, so the budget closes only if every stage is cut to its row.
       The gated alternative removes the matched delay and the balance stage.
     - The structure is kept, because every stage has a known cause of its
       excess (weak root cells, thin feed wires, LVT trees, balancing to a
       late register tree). Each stage's figure is recorded against its row,
       and the gated structure is taken if the root and feeds miss their rows.
     - open; with the top's tree rebuilt the balance stage is 176 buffers and ck_mem reaches 618 to 635 ps at the partition flops at SS in the estimate (top-cts-10, top-cts-11)
   * - CR-2
     - medium
     - The measured figures do not add up, and rows for the port buffer, the
       clock gates and the ck_qtr branch to the west band are missing.
     - The measured column is redone per branch (inner and outer partition,
       top) from one walk of each clock path, with a row for every cell.
     - open
   * - CR-3
     - high
     - The 70 ps crossing budget leaves 10 ps, and 5% OCV on about 1,000 ps
       of unshared path adds 50 to 100 ps in the timer.
     - The crossing budget is taken from measured pairs at SS and FF with
       OCV. The unshared path shortens with the insertion; the miss stays
       listed until the crossing-skew report passes.
     - open
   * - CR-4
     - high
     - No single target arrival is given, so the levels are not centred.
     - One target per domain, the partition flops' arrival, is used by the
       top's balancing, and the centring error is reported per domain at
       both corners.
     - top-cts-10: one target per domain, fixed in the first pass, with the error reported per branch; open at global route, where the skew across the hierarchy is 97 to 117 ps
   * - CR-5
     - medium
     - FF is not 0.6 times SS where wire is balanced against cells.
     - Balancing and skew are judged at both corners on global-route
       parasitics, and the delay elements of matched branches use one cell
       and Vt.
     - top-cts-10: both corners judged at global route, each in a session of its own; open
   * - CR-6
     - high
     - The ``div_sync`` path into the counter loses slack one for one with
       insertion, about -250 ps at the measured 1,000 ps.
     - The register stays on the ordinary tree as the plan rules, and its
       slack is reported by the clock tree stage. A mid-tree tap is the
       fallback if the insertion stays over 700 ps.
     - top-cts-11: +68.1 ps at SS in the estimate; top-cts-10 at global route -14.1 ps at SS; open
   * - CR-7
     - medium
     - A ``half_phase`` register sampling the root counter would miss hold
       by the insertion.
     - Already handled: each ``half_phase`` register and the top's phase
       flops load from the mirror counter, which is clocked on the ck_mem
       tree, not from the root counter.
     - ``rtl/top`` clock root, top-cts-5
   * - CR-8
     - high
     - In shift mode ck_shift reaches the ck_mem tree through the ck_mem mux
       and the matched delay, but the divided trees through their own mux
       only, about 100 ps earlier. The chain junctions between partition
       copies have no lockup latch.
     - A lockup latch follows every partition's ``scan_out``, in the RTL
       (``lockup_latch``). The divided muxes take ck_shift from the
       matched delay's buffer, so every tree passes the same cells in
       shift mode.
     - open until the rebuilt top is routed and timed in shift mode
   * - CR-9
     - medium
     - Counter flops at the root in a chain would fail shift hold by the
       insertion.
     - Already handled: flops on the divider's clock net are left out of the
       chains.
     - top-stitch-1
   * - CR-10
     - medium
     - The SRAM clock rule conflicts with the SRAM placement text.
     - One rule is kept: the SRAM clock pins hang on the register tree and
       lead their input registers by 25 to 55 ps at FF, with hold buffers
       only where they can't.
     - top-cts-5; top-cts-10: the SRAM clocks lead their input registers by 32 to 51 ps at FF
   * - CR-11
     - medium
     - Clock gates are missing from the budget, and a gate's enable path
       loses the gate-to-flop delay.
     - The gates are moved to their registers' centre before the tree is
       built, and the gated branches are balanced on global-route
       parasitics. Clock-gating setup is reported by sign-off.
     - open; top-cts-10 balances each gate at its clock pin, on the estimate and judged at global route
   * - CR-12
     - medium
     - No clock slew limit or station spacing is derived, and the feeds
       share M6 and M7 with the outer partitions' center-side signals.
     - The sign-off limit of 60 ps at TT bounds every clock pin. Station
       spacing and reserved feed tracks are open.
     - open; top-cts-10 measured about 200 ps of slew at the outer partitions' ck_mem pins and the lockup latches on the same nets

Review of the port minimums, lockup latches and clock stations
--------------------------------------------------------------

A review of the plan's changed sections (the partition's minimum input
delays, the lockup latches in the RTL, the shift legs of the divided
clocks, the partition clock stations and the grid's partition halo) was
made against the requirements and the plan alone. It found that the
lockup latches, the shift legs, the halo and the IR split hold, and found
PR-1 to PR-6. The negative minimums were withdrawn afterwards, because the
partition could not place their hold delay (channel-route-8).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - ck_mem reaches the partition flops at 618 to 635 ps at SS against
       590 ps, and with 60 ps of spread per level the hierarchy's skew is
       110 ps, while the budget table still closes at 550 ps.
     - None yet. Taking 45 ps or more out of the shared stages (for example
       the gated structure, which drops the matched delay) is the fix that
       the numbers call for.
     - open; own insertion 669.5 ps and ck_mem skew 152.5 ps at SS on the top-signoff-3 layouts
   * - PR-2
     - medium
     - The 50 ps that the top takes of each PHY and memory-controller
       budget includes the offset between the levels' mean clock arrivals.
       On the outputs this offset works against setup at SS, and only the
       minimum inputs were derived again.
     - The top's constraints count from the top's own registers' mean, as
       sign-off measures it. The output side is judged by the top's setup,
       which was met at every corner on top-signoff-3. The outputs'
       allowance is not derived per corner.
     - top-signoff-3 (setup met, both modes, every corner); derivation open
   * - PR-3
     - medium
     - The crossing budget allows 40 ps of leaf spread against 60 ps in the
       skew budget, and OCV on unshared clock paths is not counted.
     - The own crossing check measures every pair, with each arrival midway
       between early and late, as the port budgets take them.
     - own crossing_skew on the top-signoff-3 layouts: worst 65.8 ps at SS, 56.4 ps at FF
   * - PR-4
     - medium
     - Rows in the 5 um end bands may cross only one net's M5 strap, so the
       other net's rails there would get no via.
     - The grid script requires every rail within two strap pitches of a
       via to M5 and stops otherwise.
     - top-grid-2: the check passes on the 4.5:1 floorplan and stops on the old halo
   * - PR-5
     - low
     - The pending-write read data's first minimum reads as 118 ps in the
       text and 100 ps in the table, and the table does not say whether the
       SRAM's 10% early derate is in the FF figure.
     - The minimum is now 0 ps, derived from the read-data register that
       launches the data, not from the SRAM. The FF figure comes from the
       top's own constraints, which carry the SRAM derate.
     - doc/plan.rst, Port budgets
   * - PR-6
     - low
     - The clock budget's measured column mixes stages of different paths,
       so it does not add up to the totals.
     - As CR-2.
     - open
