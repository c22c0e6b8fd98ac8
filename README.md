# Lamprey-ECC

Lamprey-ECC is an inline Reed-Solomon ECC engine for four hybrid-bonded DRAM
channels, built in the ASAP7 kit at 1.2 GHz with on-block 2:1 and 4:1 divided
clocks. Every beat of a channel's 18 sub-channels is one RS(18,16) codeword
over GF(2^8). The block encodes writes, corrects one unknown symbol or two
erased symbols on reads, parks the raw contents of stripes it can't correct
in SRAM for later dumping, answers retries of writes that are still pending
from a pending-write SRAM, and reports RAS events on a 32-bit sideband.

The design has two levels: the channel partition `lamprey_channel`, hardened
once and placed four times (the east copies mirrored), and the top
`lamprey_ecc` with 16 SRAMs, the clock root and dividers, reset sequencing,
scrubbing, configuration and the RAS sideband in a center slot.

![The top routed on the 4.5:1 outline with this round's fixes, one marker left for its ECO (top-route-12)](runs/top-route-12.png)

The design is not signed off. The partition, built by one `make` chain,
gives SIGNOFF PASS on the current sources, with its 0 ps minimum on
`pw_rd_*` (channel-signoff-12). The top is laid out on the current RTL
only in trials: placed by `make` (top-place-9), and its clock stage and
route run on the partition's routed views (top-cts-17, top-route-13). The
top last went through a partial `signoff run` on the earlier sources
(top-route-10 before its ECO, top-signoff-3), which passed gatesim, LVS,
routing, the grid, placement, macros, crossings, corners and the
constraint checks, and met setup in both modes at every corner, with hold,
data slew, clock-pin slew, the VDD drop south of the partitions, and the
partitions' scan inputs in equiv and rtl open. The fixes for the last four
(the lockup latches in the RTL, the grid's partition halo, the clock
stage's leaf buffers) are shown on the stitched top, on a regridded copy
and at global route (top-stitch-2, top-grid-2, top-cts-16, top-route-11).
Routed, the earlier top's hold at FF was beyond what the ECO could place,
because the routed clock trees departed from the clock stage's estimate
(top-eco-3). What is closed and what is open is listed below.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Interface specification: ports, formats, code, ordering rules, configuration, RAS records, resets |
| `doc/plan.rst` | Design plan: levels, sizes, clocks and the clock budget, crossings, resets, floorplan, power grid, scan |
| `doc/design_review.rst` | Review tables of the plan (DR-1 to DR-21), of its clock distribution (CR-1 to CR-12) and of the port minimums, lockup latches and clock stations (PR-1 to PR-6), with the tests or runs that cover them |
| `doc/integration.rst` | Integration guide for the chip team: hand-off, clocking, resets, power, pins, budgets, scan, known misses |
| `doc/protocol_models.rst` | Murphi models of the pending-write and retry ordering, what they check and found |
| `doc/pins/` | Pin orders along the PHY, memory-controller and RAS edges, generated from the final top layout |
| `runs/` | Run table (`runs.csv`), cell counts (`size.rst`) and a record of each run that decided something |

## Targets and measured figures

The table lists the specification's targets. Each figure names the run
that made it, with its record in `runs/`. The partition's figures come from
its layout on the current sources, built by one `make` chain on the 4.5:1
outline (channel-eco-13, channel-signoff-12), except where an own check's
run is named. The top's come from the same chain's routed top on the
earlier sources and that earlier partition's final views, before its ECO
(top-route-10, top-signoff-3), and where no run on it exists yet, from the older 4.12:1 layouts
(top-route-3, top-signoff-1 and -2), marked so. Figures that rest on the
SRAMs' typical-only models, on placement parasitics or on the partition's
views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Retry check against all pending-write tags | one ck_half cycle | one cycle, newest match selected | bench `test=retry`, `make model` |
| Setup at SS, 1.2 GHz, 5% OCV | met | partition +13.1 ps; top met in both modes at every corner, routed, before its ECO (earlier sources) | channel-signoff-12, top-signoff-3 |
| Hold at FF (and SS) | met | partition +5.0 ps, both modes, every corner; top before its ECO -38.0 ps func FF (4,316 endpoints, the partitions' port inputs), -126.1 ps shift SS, -105.1 ps shift FF; at global route with this round's fixes -22.8 ps FF (1,157 endpoints, tns -9.9 ns) and met at SS | channel-signoff-12, top-signoff-3, top-route-12 |
| Flat timing across both levels | met | before the top's ECO: func SS setup -70.0 ps (inside u_channel1, ck_half to ck_mem), func FF hold -42.2 ps, shift hold -126.0 ps SS and -105.1 ps FF | own `flat_timing` (top-signoff-3) |
| Insertion delay at SS | ck_mem 590 ps, divided 710 ps | flat, before the top's ECO: ck_mem latest 669.5 ps (mean 599.2 ps) on the top's gated u_pw_store0 branch, ck_half 693.1 ps, ck_qtr 611.1 ps | own `insertion` (top-signoff-3) |
| Skew per domain across the hierarchy | at most 100 ps | flat, before the top's ECO, divider flops and lockup latches left out: ck_mem 152.5 ps SS and 133.4 ps FF, ck_half 131.8 ps SS and 133.9 ps FF, ck_qtr 32.5 ps | own `clock_skew` (top-signoff-3 layouts) |
| ck_mem to divided-clock arrival at crossing pairs | at most 80 ps a pair | every functional pair within 80 ps: worst 65.8 ps SS, 56.4 ps FF (scan inputs and lockup latches left out) | own `crossing_skew` (top-signoff-3 layouts) |
| Static IR drop | 3% per rail (partition 0.75%, top 2.25%) | partition passes (0.32%); top VDD 14.5% in the strip south of the partitions on the routed top before its ECO, VDD 1.59% and VSS 1.64% on the same layout with the new grid | channel-signoff-12, top-signoff-3, top-grid-2 |
| Starting utilization | 52% | partition 52.0% of its core at the start, 53.5% placed, 59.1% final; center slot 52.0% at the start and placed, 53.1% final (the top before its ECO) | own `utilization` (top-signoff-3) |
| Outline | strip of about 4.5:1 | 743.85 x 164.16 um, 4.53:1; partition 107.73 x 154.44 um | top-place-5, channel-place-6 |
| Plain channels between partitions | at most 10 um | 9.856 um | top-place-5 (floorplan check) |
| Vt mix | SLVT at most 25% of cells | 6.1% partition, 5.5% top, 6.0% in all (the top before its ECO) | own `vt_mix` (top-signoff-3) |
| Placed cells | about 116,000 | 4 x 53,478 + 36,657 = 250,569 placed | channel-place-6, top-place-5 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS on the current sources, built by make (27 checks pass); top not signed off: a partial run before its ECO passes 10 checks, and gatesim and LVS but for stale pending rows, and leaves hold, slew, clocks, IR, equiv and rtl open | channel-signoff-12, top-signoff-3 |

## What is closed and what is open

The figures and lists here are from commit 353d591 and the records up to
top-eco-3, except where a later run is named. Since then the top's RTL
mends the RAS sideband's dropped counts behind a waiting first word and
across `rst_half_n`, and the park slots and dumps across each reset (bench
runs `test=ras`, `test=reset_mem`, `test=reset_half`, `test=reset_qtr`),
and the partition's minimum input delay on `pw_rd_*` is 0 ps in both
modes, from the read-data register that launches it. The top has not been
laid out on these sources beyond placement (top-place-9), except in the
trials top-cts-17 and top-route-13 on the partition's routed views. The
partition, whose RTL did not change, is routed on the new minimum with no
marker (channel-route-10): its placement now keeps room beside its east
inputs for their hold buffers, without which the route had overflowed
(channel-route-9). Its ECO routed with no marker (channel-eco-13), and
after a Vt step that swaps the cells of the last setup paths for their
SLVT twins (11 cells, no wire changed) it gives SIGNOFF PASS
(channel-signoff-12); the partition's figures below are from that run,
the top's from the earlier sources. The RTL was frozen
at commit e748008. Four changes followed, each with its reason from a
report or a failing check: commit 34fe3a5 registers `div_sync` on the
ck_mem tree (top-cts-3); commit 014f7fc qualifies the RTL's checks by a
first reset (the gate-level runs failed at time 0), keeps parked slots
named by sideband records across `rst_mem_n` (a listed weakness), and packs
three arrays so that the rtl check pairs every register; commit 1d5ff52
starts the sideband queue's emptying one ck_qtr cycle after `rst_qtr_n`'s
flag, because a record whose last word the port still transferred was
emptied, its slot freed and the queue popped empty (`test=reset_qtr`
failed at both levels), and holds the park store's dump timing check off
after a phase slip (a random start failed it); commits 6d956f4 and
4221ae5 put the lockup latches between the partitions into the top's RTL
(equiv and rtl failed on the partitions' scan inputs, top-signoff-3) and
start the divided clocks' shift legs at the matched delay's buffer (shift
hold -126.1 ps, top-signoff-3).

Closed:

- The specification, the protocol models, the reference model, the RTL of
  both levels and the testbench. The bench runs every reset alone and
  together at its minimum length from a random start and at every cycle
  offset of every transfer between clocks, checks the exact tag depth and
  the DR-18 retry offsets, and has a bench of the partition at its own pins
  and phase checks against the real divided clock edges (mutants-1). Both
  levels pass every bench run, coverage and their mutants draws
  (mutants-2 for the partition, mutants-4 for the top, and CI at commit
  1dedd0a for both; see below for the survivors). `make bench-cases` shows the phase checks failing on two
  planted faults.
- The outline: the partition's floorplan solves its height for a 4.5:1
  strip, and both levels are placed on it (743.85 x 164.16 um, 4.53:1,
  partition 107.73 x 154.44 um; top-place-5, channel-place-6). The
  floorplan check holds the strip to 4.4 to 4.6 and fails on a bad input.
- The partition, built by one `make` chain from a clean checkout with the
  pin bands, on the current sources with the 0 ps `pw_rd_*` minimum:
  routed with no marker (channel-route-10), its timing ECO with no marker
  (channel-eco-13), a Vt step that swaps 11 cells of the last setup paths
  for their SLVT twins, and SIGNOFF PASS with 27 checks passed
  (channel-signoff-12). `make handoff` last ran on the earlier layout of
  channel-signoff-10.
- The top routed by `make` on those partition views with no marker
  (top-route-10). Before its ECO (top-signoff-3) it passes gatesim, LVS,
  routing, grid, placement, macros, crossings, corners, sdc, constrained
  and exceptions, and meets setup in both modes at every corner.
- The scan structure: every top chain runs after `u_channel3`, with a
  lockup latch behind each partition's `scan_out`. The latches are in the
  RTL (`lockup_latch`), so synthesis and the layout join the levels alike:
  on the stitched top equiv and rtl prove every partition input equal
  (top-stitch-2).
- The top's grid: the partition halo now keeps a via on every rail of the
  strips beside the partitions, and the grid script stops on a rail that is
  more than two strap pitches from a via. top-signoff-3's layout with the
  new grid reads VDD 1.59% and VSS 1.64% in sign-off's IR check, against
  14.5% before (top-grid-2).
- Crossing skew: every functional crossing pair of the top-signoff-3
  layouts is within 80 ps (65.8 ps at SS, 56.4 ps at FF), once the scan
  inputs and lockup latches, which carry no data in the functional mode,
  are left out of the pairs.
- The center-side pins in bands per bus (the plan's "Partition pins"), the
  clock root, the CLOCK-typed clock network (top-cts-13), and the
  constraints read again at the top once the parasitics are in
  (top-route-10).
- The hand-off scripts: `make handoff` builds both levels' views with a
  manifest, checks the pin orders in `doc/pins/` against the final DEF
  and writes the crossing-skew report; `doc/integration.rst` is the
  integration guide. The top's part has not run on a 4.5:1 layout, so the
  committed pin orders still come from top-route-3.
- CI passed on clean clones of 1dedd0a (ci-1dedd0a, about 46 minutes),
  2aa3aec (ci-2aa3aec, about 48 minutes), 9944533 (ci-9944533, about 46
  minutes) and 4e27b4b (ci-4e27b4b, about 53 minutes).

Open (each sign-off miss is in `signoff/pending` with its figure and cause):

- The top on the current RTL and the partition of channel-signoff-12:
  its clock stage, route, ECO and sign-off by `make`. Trials on the
  partition's routed views (same LEF, views without the ECO's 395 cells):
  the clock stage now feeds its far-sink leaf buffers beside their
  drivers on clock-layer nets, which took its hold buffers from 5,060 to
  3,713 (top-cts-17). At global route (top-route-13) FF hold misses only
  at the partitions' inputs, -19.3 ps over 1,523 endpoints, none inside
  the top, and SS setup misses by 21.2 ps on 42 registers of
  u_scrub_sched; overflow 217. The partitions' ck_half flops clock 40 to
  56 ps after the top's ck_half registers at FF while within 10 ps at SS,
  because the stage balances at SS with delay buffers that shrink at FF.
  Its detailed route did not converge (263 markers after 19 passes, 132
  at the best) and was stopped, so no routed timing came from it. Clock nets routed alone
  (the clock probe) arrive 13 to 73 ps before the stage's estimate, by
  branch, which bounds the estimate's error from one side only.
- The top's detailed route, ECO and sign-off with this round's fixes. At
  global route (top-route-12) its worst hold is -22.8 ps at FF over 1,157
  endpoints (1,066 of them inputs of u_channel0 and u_channel1) and met at
  SS, for the ECO, and the overflow is 162, against 146 on top-route-10.
  Its detailed route ended with one marker (M3 spacing at u_channel2's
  south edge). Routed and extracted, its FF hold is -72.9 ps over 5,680
  endpoints (tns -81.5 ns, 1,506 of them inside the top), because the
  routed clock trees depart from the clock stage's estimate: a ck_half
  register of u_cfg_regs clocks 146 ps after another, and the partitions'
  flops 35 to 58 ps after the top's registers. The ECO's 15,185 hold
  buffers did not legalize (top-eco-3). The clock stage must be judged on
  routed clock nets before the next route.
- The hold of the top's inputs into the partitions. The partitions'
  registers clock after the top's at FF, so those inputs arrive early. The
  partition could not carry the delay itself: its ECO's route stalled
  (channel-eco-11), and rebuilt from its clock stage with negative minimum
  input delays it overflowed 40,494 times at global route (channel-route-8).
  The top's clock stage places that delay before routing, and its ECO
  repairs the rest in the strips beside the partitions, where top-eco-2
  did not converge with 5,517 delay cells.
- ck_half reached the partitions 44 to 51 ps after ck_mem at SS and 29 to
  47 ps at FF (top-route-11). Inside u_channel1 that skew failed flat
  setup by 70 ps on the top-signoff-3 layouts, since the partition closes
  its crossings with both clock pins together. The clock stage now
  chooses the matched delay on both corners' true latencies and aims both
  pins at one time: at global route they are within 17 ps at SS and 30 ps
  at FF, and ck_mem's mean at the top's registers rose to 631.4 ps at SS
  (top-route-12). Flat timing has not been run on such a top.
- Clock insertion and skew: ck_mem's latest register at 669.5 ps against
  590 ps, ck_mem skew 152.5 ps and ck_half 131.8 ps against 100 ps, flat
  at SS on the top-signoff-3 layouts. The review of this round's plan
  changes (PR-1) finds the same from the plan's own figures.
- Clock-pin slew at TT (323.7 ps on the routed top-route-10; 53.8 ps at
  global route with the leaf buffers, top-cts-16) and the port registers'
  skew (u_reset_mem.clear_copy[0] 52.6 ps off the mean at SS, still over
  at global route in top-cts-16).
- Data slew on the top before its ECO's slew repair (466 pins at SS).
- `make signoff` has not been run end to end in one go, and release 1.0 has
  not been made.
- The partition's worst margins are thin: setup +13.1 ps at SS (`mem_flag`,
  from `mem_in_reset`) and hold +5.0 ps in the shift mode at FF
  (channel-signoff-12).
- Size: about 250,000 placed cells against the 116,000 first planned; the
  corrected plan and its reason are in the plan's "Levels and sizes".
- Mutants: three of the partition's draw (5, 96, 109) and, on the
  current RTL, the top's survivors 1 and 26 of 30 (28 caught) and controls
  90, 91 and 93 (17 of 20 caught) survive; the draws pass their bars
  (mutants-4). Mutant 26 holds a lockup latch's clock at 1. In the RTL the
  partitions drive `scan_out` at 0 and have no chains, so no bench on the
  RTL can see a lockup latch; only the scan shift simulation of the
  netlist does, and the top's run of it has not finished (top-signoff-3).
  The others are explained in mutants-1.
- The partition's own bench and the clock-root phase checks run as extra
  benches, which signoff runs on the RTL only, so the gate-level runs carry
  only the top bench's phase checks at the ports. `test=random` counts
  dropped sideband records with a tolerance rather than exactly, and any
  `rst_half_n` clear excuses the events not yet seen, except in the
  dropped-count case of `test=reset_half`.
- `test=reset_all` with seed 23, which is not among the configured runs,
  fails its own reach check: all three resets hit channel 0's sideband
  record at 11 of the 12 offsets. The ordering check does not place a
  RETRY miss among the READs of other stripes behind a CONFIG.

## Building

The project needs these installed tools: OpenROAD and OpenSTA, Yosys with
`read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, `rumur` (Debian package, for the protocol
models only) and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks at both levels, both levels through placement with the flow checks, signoff's early runs, the floorplan check, and each check's bad inputs, the benches' phase checks among them |
| `make model` | Both protocol models, outside CI (`make model-faults` shows each fault variant failing) |
| `make channel-place`, `make top-place` | Each level from synthesis through placement (4 and 6 threads, as in CI) |
| `make channel-views` | The partition to GDS and its timing views: stitch, clock trees, routing, the timing ECO, fill (6 threads) |
| `make top-finish TOP_PARTITION_DB=build/lamprey_channel/final.odb` | The top on the routed partition, to GDS (8 threads) |
| `make top-bumps` | Writes `flow/lamprey_ecc/bumps.toml` for the current top core, after a floorplan change |
| `make signoff` | Both levels to GDS, the full `signoff run` of each level in both modes with `--record`, then the own scripts |
| `make own-checks` | The project's own sign-off scripts (`make own-checks-selftest` shows each failing on its bad input) |
| `make handoff` | The hand-off views of both levels with a manifest, the pin-order check and the crossing-skew report |
| `make pin-orders`, `make pin-order-cases` | Writes the pin orders into `doc/pins/` from the final layout, and shows the check failing on its bad inputs |

`build/` holds every generated file and is not committed.
