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

![The top routed on the 4.5:1 outline (top-route-10)](runs/top-route-10.png)

The design is not signed off. The partition, built by one `make` chain,
gives SIGNOFF PASS (channel-signoff-10). The top is routed by `make` on the
partition's final views with no marker (top-route-10). A partial
`signoff run` on that layout before its timing ECO (top-signoff-3) passes
gatesim, LVS, routing, the grid, placement, macros, crossings, corners and
the constraint checks, and meets setup in both modes at every corner;
hold, data slew, clock-pin slew on one gated branch, the VDD drop in the
strip south of the partitions, and the partitions' scan inputs in equiv
and rtl are open. The top's ECO (top-eco-2) placed its hold repair,
but its detailed route stopped converging at 3,568 violations and was
stopped, so the top has no repaired layout and no full sign-off run on the
4.5:1 outline. What is closed and what is open is listed below.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Interface specification: ports, formats, code, ordering rules, configuration, RAS records, resets |
| `doc/plan.rst` | Design plan: levels, sizes, clocks and the clock budget, crossings, resets, floorplan, power grid, scan |
| `doc/design_review.rst` | Review tables of the plan (DR-1 to DR-21) and of its clock distribution (CR-1 to CR-12), with the tests or runs that cover them |
| `doc/integration.rst` | Integration guide for the chip team: hand-off, clocking, resets, power, pins, budgets, scan, known misses |
| `doc/protocol_models.rst` | Murphi models of the pending-write and retry ordering, what they check and found |
| `doc/pins/` | Pin orders along the PHY, memory-controller and RAS edges, generated from the final top layout |
| `runs/` | Run table (`runs.csv`), cell counts (`size.rst`) and a record of each run that decided something |

## Targets and measured figures

The table lists the specification's targets. Each figure names the run
that made it, with its record in `runs/`. The partition's figures come from
its layout built by one `make` chain on the 4.5:1 outline (channel-eco-10,
channel-signoff-10). The top's come from the same chain's routed top on
that partition's final views before its ECO (top-route-10, top-signoff-3),
and where no run on it exists yet, from the older 4.12:1 layouts
(top-route-3, top-signoff-1 and -2), marked so. Figures that rest on the
SRAMs' typical-only models, on placement parasitics or on the partition's
views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Retry check against all pending-write tags | one ck_half cycle | one cycle, newest match selected | bench `test=retry`, `make model` |
| Setup at SS, 1.2 GHz, 5% OCV | met | partition +3.1 ps; top met in both modes at every corner, routed, before its ECO | channel-signoff-10, top-signoff-3 |
| Hold at FF (and SS) | met | partition +5.5 ps, both modes, every corner; top before its ECO -38.0 ps func FF (4,316 endpoints), -126.1 ps shift SS, -105.1 ps shift FF; the ECO's repair (5,517 delay cells, 765 buffers) placed but not routed | channel-signoff-10, top-signoff-3, top-eco-2 |
| Flat timing across both levels | met | before the top's ECO: func SS setup -70.0 ps (inside u_channel1, ck_half to ck_mem), func FF hold -42.2 ps, shift hold -126.0 ps SS and -105.1 ps FF | own `flat_timing` (top-signoff-3) |
| Insertion delay at SS | ck_mem 590 ps, divided 710 ps | flat, before the top's ECO: ck_mem latest 669.5 ps (mean 599.2 ps) on the top's gated u_pw_store0 branch, ck_half 693.1 ps, ck_qtr 611.1 ps | own `insertion` (top-signoff-3) |
| Skew per domain across the hierarchy | at most 100 ps | flat, before the top's ECO: ck_mem 621.5 ps with the divider's flop at the root counted, ck_half 131.8 ps SS and 133.9 ps FF, ck_qtr 32.5 ps | own `clock_skew` (top-signoff-3) |
| ck_mem to divided-clock arrival at crossing pairs | at most 80 ps a pair | no functional pair over 80 ps; 143 pair-corners over, up to 309.5 ps, all scan links through lockup latches, which the script counts | own `crossing_skew` (top-signoff-3) |
| Static IR drop | 3% per rail (partition 0.75%, top 2.25%) | partition passes; top VDD 14.5% in the 3 um strip south of the partitions, VSS within its limit, on the routed top before its ECO | channel-signoff-10, top-signoff-3 |
| Starting utilization | 52% | partition 52.0% of its core at the start, 53.5% placed, 59.1% final; center slot 52.0% at the start and placed, 53.1% final (the top before its ECO) | own `utilization` (top-signoff-3) |
| Outline | strip of about 4.5:1 | 743.85 x 164.16 um, 4.53:1; partition 107.73 x 154.44 um | top-place-5, channel-place-6 |
| Plain channels between partitions | at most 10 um | 9.856 um | top-place-5 (floorplan check) |
| Vt mix | SLVT at most 25% of cells | 6.1% partition, 5.5% top, 6.0% in all (the top before its ECO) | own `vt_mix` (top-signoff-3) |
| Placed cells | about 116,000 | 4 x 53,478 + 36,657 = 250,569 placed | channel-place-6, top-place-5 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, built by make (27 checks pass); top not signed off: a partial run before its ECO passes 10 checks, and gatesim and LVS but for stale pending rows, and leaves hold, slew, clocks, IR, equiv and rtl open | channel-signoff-10, top-signoff-3 |

## What is closed and what is open

The figures and lists here are from commit e9bb331 and the records that
follow it, the last of them top-eco-2 and top-signoff-3. The RTL was
frozen at commit e748008. Three changes followed,
each with its reason from a report or a failing check: commit 34fe3a5
registers `div_sync` on the ck_mem tree (top-cts-3); commit 014f7fc
qualifies the RTL's checks by a first reset (the gate-level runs failed at
time 0), keeps parked slots named by sideband records across `rst_mem_n` (a
listed weakness), and packs three arrays so that the rtl check pairs every
register; commit 1d5ff52 starts the sideband queue's emptying one ck_qtr
cycle after `rst_qtr_n`'s flag, because a record whose last word the port
still transferred was emptied, its slot freed and the queue popped empty
(`test=reset_qtr` failed at both levels), and holds the park store's dump
timing check off after a phase slip (a random start failed it).

Closed:

- The specification, the protocol models, the reference model, the RTL of
  both levels and the testbench. The bench runs every reset alone and
  together at its minimum length from a random start and at every cycle
  offset of every transfer between clocks, checks the exact tag depth and
  the DR-18 retry offsets, and has a bench of the partition at its own pins
  and phase checks against the real divided clock edges (mutants-1). Both
  levels pass every bench run, coverage and their mutants draws (29 of 30,
  and 16 and 18 of 20 control mutants; mutants-2). `make bench-cases`
  shows the phase checks failing on two planted faults. The last CI runs
  passed on clean clones of e9bb331 (ci-e9bb331), a064451 (ci-a064451)
  and 1e462f7 (ci-1e462f7).
- The outline: the partition's floorplan solves its height for a 4.5:1
  strip, and both levels are placed on it (743.85 x 164.16 um, 4.53:1,
  partition 107.73 x 154.44 um; top-place-5, channel-place-6). The
  floorplan check holds the strip to 4.4 to 4.6 and fails on a bad input.
- The partition, built by one `make` chain from a clean checkout with the
  pin bands: routed with no marker (channel-route-7), its timing ECO in
  three steps whose cells are routed together with no marker
  (channel-eco-10), and SIGNOFF PASS with 27 checks passed: setup +3.1 ps
  at SS, hold +5.5 ps, both modes at every corner, DRC, LVS, IR,
  equivalence, rtl, gatesim and the mutants among them
  (channel-signoff-10). The partition's targets of `make handoff` (GDS,
  abstract, netlists, timing views and SPEF at three corners, both modes'
  constraints) ran on that layout, and their check found the views to be
  the ones the top was built on.
- The top routed by `make` on the partition's final views with no marker
  (top-route-10; 44,105 cells, 1 h 54 min at 8 threads). Before its ECO
  (top-signoff-3) it passes gatesim (the RTL fixes of 014f7fc and 1d5ff52
  are in its netlist), LVS (the tap master fix), routing, grid, placement,
  macros, crossings, corners, sdc, constrained and exceptions, and meets
  setup in both modes at every corner. Its structure check passes with
  the lockup latches listed.
- The center-side pins stand in bands per bus, level with the SRAM pins
  that they feed (the plan's "Partition pins").
- The clock root and the clock stage's nets typed CLOCK, which halved the
  clock stage's hold buffers (top-cts-13); every constraint read again at
  the top once the parasitics are in, since the port delays follow the
  registers' mean clock arrival (top-route-10, commit dd75427).
- The scan structure: every top chain runs after `u_channel3`, with a
  lockup latch behind each partition's `scan_out`. The latches are in the
  RTL (`lockup_latch`), so synthesis and the layout join the levels alike,
  and the divided clocks' shift legs start at the matched delay's buffer
  like the ck_mem tree's. The top is rebuilt on them through scan
  stitching only (top-stitch-2).
- The hand-off scripts: `make handoff` builds both levels' views with a
  manifest, checks the pin orders in `doc/pins/` against the final DEF
  and writes the crossing-skew report; `doc/integration.rst` is the
  integration guide. The top's part has not run on a 4.5:1 layout, so the
  committed pin orders still come from top-route-3; the guide's tables give
  the top's figures before its ECO (top-signoff-3).

Open (each sign-off miss is in `signoff/pending` with its figure and cause):

- The top's hold. Before its ECO it misses hold by 38.0 ps at FF in the
  functional mode (4,316 endpoints, mostly the memory controllers' and
  PHY's inputs into the partitions) and by 126.1 ps at SS in shift mode
  (top-signoff-3). The ECO (top-eco-2) repairs it with 5,517 HB delay
  cells and 765 shift-hold buffers, which had to be legalized without
  clear sites in the 4.6 um and 3 um strips beside the partitions. Its
  detailed route went from 38,541 violations to 3,568 in ten passes and
  was stopped, no longer converging, mostly shorts on M2 and M4 in those
  strips. The cause is the clock stage: the partitions' flops clock 24 to
  57 ps after the top's registers at FF, though balanced at SS, and in
  shift mode the ck_mem branch carries the matched delay that the divided
  branches skip.
  The clock stage now puts a BUFx24 beside each partition clock pin
  (top-cts-15) and a buffer among each far group of clock sinks, which
  took the partitions' ck_mem flops to 21 to 31 ps after the top's
  registers at FF and the clock-pin slew at TT to 53.8 ps at global route;
  the top has not been rebuilt with it (top-cts-16).
- Clock insertion and skew: routed, ck_mem reaches the top's registers
  from 573 to 713 ps at SS (late, derated) against 590 ps, and the top's
  ungated ck_mem tree spreads over 582 to 688 ps in the clock stage's own
  estimate (top-eco-2).
- The top's VDD drop: 14.5% in the 3 um strip between the core's south
  edge and the partitions, where the port and hold buffers stand
  (top-signoff-3). The grid's halo around the partitions left the strip's
  top VDD rail without vias beside them. The grid script now keeps them,
  and the same layout with the new grid reads VDD 1.59% and VSS 1.64%
  (top-grid-2), but no top has been routed with it yet.
- equiv and rtl at the top: on the layout of top-signoff-3 the 48 scan
  inputs of u_channel1 to u_channel3 are fed through lockup latches that
  its RTL lacked, and `[[inserted]]` takes only the top's own ports. The
  RTL now has the latches, and on the stitched top of top-stitch-2 both
  checks prove every partition input equal; a routed top must show it.
- Data slew on the top before its ECO's slew repair (466 pins at SS).
- Flat timing and the hierarchy's skew on the layouts before the top's
  ECO (top-signoff-3): func SS setup misses by 70.0 ps inside u_channel1,
  where the top's feeds bring ck_half later than ck_mem; ck_half skew
  131.8 ps; ck_mem's latest register 669.5 ps. No functional crossing
  pair is over 80 ps; the crossing-skew script's 143 misses are all scan
  links through lockup latches.
- Clock-pin slew up to 323.7 ps at TT on a u_cfg_regs packet gate's long
  leaf net, and one reset port register 52.6 ps off the mean at SS
  (top-signoff-3).
- `make signoff` has not been run end to end in one go, and release 1.0 has
  not been made.
- The partition's worst setup margin at SS is thin: +3.1 ps on `phase`.
- Size: about 250,000 placed cells against the 116,000 first planned; the
  corrected plan and its reason are in the plan's "Levels and sizes".
- Three mutants of the partition's draw (5, 96, 109) and five of the
  top's (1, 90, 91, 93, 108) survive; the draws pass their bars. Each is
  explained in mutants-1.
- The partition's own bench and the clock-root phase checks run as extra
  benches, which signoff runs on the RTL only, so the gate-level runs carry
  only the top bench's phase checks at the ports. `test=random` counts
  dropped sideband records with a tolerance rather than exactly.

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
