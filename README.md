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

![The top on the 4.5:1 outline, placed (top-place-5)](runs/top-place-5.png)

The design is not signed off. The partition's 4.5:1 layout gives SIGNOFF
PASS (channel-signoff-7) as built by hand with its pins spread evenly;
built by make with the pin bands, its last sign-off misses setup at one
endpoint and has 41 nets that its ECO left unrouted (channel-signoff-9,
listed in `signoff/pending`); the top's last `signoff run` ends SIGNOFF
OPEN with every miss listed in `signoff/pending`. What is closed and what is open is listed
below.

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
that made it, with its record in `runs/`. Two layouts stand behind the
figures. The top's routed and signed-off layouts (top-route-3,
top-signoff-1 and -2) were built at commit 8bbdc5e on a 4.12:1 strip. The
committed flow now builds the 4.5:1 strip: its partition has been routed
again (channel-route-5), repaired by its ECO and signed off (channel-eco-6,
channel-signoff-5 and -6), and its top placed, run through the clock stage
and globally routed (top-place-6, top-cts-11, top-route-4 and -5). On the
signed-off partition the top met setup at global route and was routed in
detail for sixteen passes, which were stopped at 274 markers with no
database written (top-route-6). On the partition built by make with the
pin bands (channel-route-6, its ECO in channel-eco-8) the top has been
routed with no marker (top-route-8, a trial whose timing reads the
partition's abstract model at both corners). The partition built by one
`make` chain with the pin bands is signed off (channel-eco-10,
channel-signoff-10). Figures that rest on the SRAMs' typical-only models, on
placement parasitics or on the partition's views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Retry check against all pending-write tags | one ck_half cycle | one cycle, newest match selected | bench `test=retry`, `make model` |
| Setup at SS, 1.2 GHz, 5% OCV | met | partition +3.1 ps built by make; top -80.8 ps routed (4.12:1); top 0.0 ps at global route on the 4.5:1 outline, not routed to the end | channel-signoff-10, top-route-3, top-route-6 |
| Hold at FF (and SS) | met | partition +5.5 ps, both modes, every corner, built by make; top -150.2 ps routed, not repaired (4.12:1); top -31.1 ps at global route at FF alone on the partition's final views, left to the ECO | channel-signoff-10, top-route-3, top-route-10 |
| Flat timing across both levels | met | func SS setup -128.5 ps, func FF hold -137.9 ps, shift hold -246.1 ps | own `flat_timing` (top-signoff-1) |
| Insertion delay at SS | ck_mem 590 ps, divided 710 ps | 1,000 / 1,115 / 888 ps routed (4.12:1); in the clock stage's estimate on the partition's final views, ck_mem 560.6 ps at the top's registers and up to 577.1 ps at the partition flops; ck_half and ck_qtr about 600 ps once the two-corner session's divided-clock error is taken out | top-signoff-1, top-route-10, top-cts-14 |
| Skew per domain across the hierarchy | at most 100 ps | ck_mem 955 ps (divider flops counted), ck_half 256 ps routed (4.12:1); at the top's registers in the estimate on the partition's final views, ck_mem 127.8 ps, ck_half 78.3 ps, ck_qtr 35.1 ps | own `clock_skew` (top-signoff-1), top-route-10 |
| ck_mem to divided-clock arrival at crossing pairs | at most 80 ps a pair | up to 126.7 ps, 23,414 of 129,514 pair-corners over | own `crossing_skew`, `make handoff` report (top-route-3 layouts) |
| Static IR drop | 3% per rail (partition 0.75%, top 2.25%) | partition passes (channel-signoff-3); top VDD 2.84%, VSS 4.82% on the old grid, VDD 1.78%, VSS 1.84% with the new grid on the same routed top | channel-signoff-3, top-signoff-1, top-grid-1 |
| Starting utilization | 52% | partition 52.0% core, 53.8% placed; center slot 52.7% placed | channel-place-6, top-place-5 |
| Outline | strip of about 4.5:1 | 743.85 x 164.16 um, 4.53:1; partition 107.73 x 154.44 um | top-place-5, channel-place-6 |
| Plain channels between partitions | at most 10 um | 9.856 um | top-place-5 (floorplan check) |
| Vt mix | SLVT at most 25% of cells | 5.0% partition, 3.4% top | own `vt_mix` (top-signoff-1) |
| Placed cells | about 116,000 | 4 x 53,478 + 36,657 = 250,569 placed | channel-place-6, top-place-5 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, built by make with the pin bands (27 checks pass); top SIGNOFF OPEN on the 4.12:1 layout | channel-signoff-10, top-signoff-2 |

## What is closed and what is open

The figures and lists here are from commit 6dd0482 and the records that
follow it, the last of them channel-signoff-10 and top-route-10. The RTL was frozen at commit e748008. Three changes followed,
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
  shows the phase checks failing on two planted faults. CI passed on clean
  clones of 16f9a5b, 2dd9b80 and 165bd57 (ci-16f9a5b), of 5fda627
  and 35d9eb8 (ci-5fda627), of 26358c8 (ci-26358c8) and of 88677f9
  (ci-88677f9).
- The outline: the partition's floorplan solves its height for a 4.5:1
  strip, and both levels are placed on it (743.85 x 164.16 um, 4.53:1,
  partition 107.73 x 154.44 um; top-place-5, channel-place-6). The
  floorplan check holds the strip to 4.4 to 4.6 and fails on a bad input.
  Both floorplans take the top's areas from fixed outline figures, so a
  change of the top's RTL leaves the outline alone.
- The partition, built by one `make` chain from a clean checkout on the
  4.5:1 outline with the pin bands: routed with no marker
  (channel-route-7), then its timing ECO in three steps, setup and slew at
  SS, functional hold at FF with SS setup in view, and hold under the shift
  constraints at FF, whose cells are routed together in one detailed
  route with no marker (channel-eco-10). Its sign-off gives SIGNOFF PASS
  with 27 checks passed: setup +3.1 ps at SS, hold +5.5 ps, both modes at
  every corner, DRC, LVS, IR, equivalence, rtl, gatesim and the mutants
  among them, with its figures in `runs/signoff.csv` (channel-signoff-10).
  `make handoff` has not been run on this layout; the committed pin
  orders were written from top-route-3.
- The center-side pins stand in bands per bus, level with the SRAM pins
  that they feed, and the plan counts the M6 tracks over an inner partition
  against the buses that cross it: 2,033 free tracks against about 1,000
  nets (the plan's "Partition pins").
- The clock root: a BUFx24 drives each tree beside its mux, the divider's
  cells are sized in the fence and the matched delay is chosen by
  measurement, 112 ps from the pin to the divided roots at SS against 239
  ps before (top-cts-6). The plan has a clock budget and its review rows.
- The top's power grid: an M8/M9 mesh under a checkerboard of both nets'
  bumps, with the bump positions in one file that the grid script and the
  sign-off configuration both read; on the routed top it reads VDD 1.78%,
  VSS 1.84% against 2.25% (top-grid-1).
- The scan structure in the scripts: every top chain runs after
  `u_channel3`, with a lockup latch behind each partition's `scan_out`.
  In the functional mode a scan link from its own clock is false, and a
  link from another clock, or from the top into a partition's scan input,
  takes a bound of one period of the capturing clock with its hold check
  kept (the plan's "Scan and clock gating"). The flow keeps every link's
  hold check, so that each stage's hold repair covers the chains.
- Port budgets: the partition's pending-write read data and scan outputs
  take budgets derived from the routed top (the plan's "Port budgets").
- Hand-off: `make handoff` builds both levels' views with a manifest, the
  pin orders in `doc/pins/` are generated and checked against the final
  DEF, the crossing-skew report lists every pair, and `doc/integration.rst`
  is the integration guide.

Open (each sign-off miss is in `signoff/pending` with its figure and cause):

- The top is not signed off: its last full run is top-signoff-2 (SIGNOFF
  OPEN, on the 4.12:1 layout).
- The partition's worst setup margin at SS is thin: +3.1 ps on `phase`,
  the register of the `half_phase` input (channel-signoff-10).
- The top has not been signed off on the 4.5:1 outline. It has been routed
  in detail with no marker for the first time (top-route-8, a trial on the
  banded partition's routed abstract before its ECO, 2 h 04 min at 4
  threads): the partition grid's halo removed the strap-end shorts above
  the partitions' north pins, and the pin bands cleared the strip below
  `u_channel1`, which together were top-route-6's last 291 markers. Its
  global route still overflows 125 times with the clock nets' non-default
  rules kept and none given up (M6 72), which the detailed router clears;
  the global router counts only half of M6 over a block, about 870
  tracks across an inner partition, against the 2,033 free tracks that the
  detailed router has. Its timing was read on the abstract step's slow
  model for both corners, so its figures are not the design's; the top's
  ECO, its timing on the final partition views, its finish and sign-off
  have not run. That model, which the top's floorplan and placement read
  in the make flow too, was written with ideal clocks and so left the
  partition's clock tree out of its output arcs (114 ps against 395 ps
  in the views for one sideband output at SS); from commit fbd2309 it
  includes the trees of a partition that has them. The grid, the tap master, the restitched chains, the
  lockup latches and the `ck_shift` port buffer are in that layout, but
  the pin orders and the hand-off views still come from top-route-3.
  Earlier: with the old pins the global route overflowed 1,174 to 1,530
  times and the detailed route stalled at 274 markers (top-route-4 to
  -6); keeping the long nets' repeaters out of the strips beside the
  partitions doubled the overflow among them and was rejected
  (top-place-8). On the rebuilt partition's routed views, written one
  corner a session (top-route-9, a trial stopped before its detailed
  route), the top's clock stage added 10,095 hold buffers at FF and the
  global route overflowed 1,121 times. The cause was the clock stage's own
  nets (roots, feeds, stations, delays), typed SIGNAL and so estimated
  with the signal wire model: the balance padded the top's trees with
  cells to match, and cells shrink at FF while wire does not. Typed CLOCK,
  the same stage needs 5,841 hold buffers to reach +4.6 ps at FF, and the
  global route overflows 193 times (top-cts-13). In the stage's two-corner
  session the divided clocks get one source latency at both corners, so
  its ck_half and ck_qtr figures are 31.5 ps early at SS and 36.6 ps late
  at FF; measured one corner a session, the matched delay leaves ck_mem
  36.4 ps ahead of ck_half at the root drivers at SS, and the outer
  partitions still arrive 22 to 56 ps after the top's registers at FF.
  The make chain's own top on the partition's final views (top-route-10)
  takes 6,101 hold buffers to +5.0 ps in the clock stage and overflows
  146 times in global route (M6 99), where hold at FF alone reads -31.1
  ps (tns -59.8 ns). Half of that tns comes from the detailed-route session reading
  its SDC before any parasitics, and most of the rest from the routed clock
  feeds: the last hops into the outer partitions' clock pins run on M2,
  and some feeds detour (top-route-10). That top is routed in detail with
  no marker (1 h 54 min at 8 threads); its ECO, finish and sign-off have
  not run. Matching the roots with the divided clocks timed from
  the divider's cells picks a matched delay that puts ck_mem 4 to 21 ps
  over its 590 ps budget, so it was not adopted (top-cts-14).
- Clock insertion and skew. The tree builder had skipped the top's three
  root nets, so the top's registers hung on repeater chains (295 to 803
  ps) and everything was balanced to them; every head now gets a tree and
  the top is balanced by branch (top-cts-10). In the clock stage's
  estimate on the current netlist, ck_mem reaches 585 ps at the top's
  registers and 618 to 635 ps at the partition flops at SS against 590 ps,
  the divided clocks 612 to 619 ps against 710 ps, and the top's ungated
  registers spread over 139 ps against a 100 ps skew limit (top-cts-11).
  At global route in top-cts-10 the outer partitions' ck_mem pins and the
  lockup latches on the same nets have about 200 ps of clock slew against
  60 ps, and `u_channel2`'s ck_half pin trails its ck_mem pin by up to 51
  ps.
- Crossing skew (up to 126.7 ps of 80) and flat timing (func SS setup
  -128.5 ps, FF hold -137.9 ps, shift hold -246.1 ps) on the top-signoff-1
  layouts.
- The partition's ECO step under the shift constraints stalled at about
  900 markers around the center-side pins when it put hold buffers on all
  256 `pw_rd_data` inputs; that run was stopped, and the step was run
  again with the derived minimum (channel-eco-7). The top's ECO is in the chain (setup,
  functional hold, shift hold, then a timing session per corner) but has
  not run on a routed top yet.
- Top hold after routing (-150.2 ps on top-route-3, unrepaired), clock-pin
  slew on a gated branch, data slew at SS on both levels.
- The partition's derived port budgets rest on top-route-3's arrivals (the
  4.12:1 layout); their minimum holds only once the top's SRAM clocks hang
  on the register tree within the skew limit, and both are to be measured
  on a top routed on the 4.5:1 outline.
- Size: about 250,000 placed cells against the 116,000 first planned; the
  corrected plan and its reason are in the plan's "Levels and sizes".
- Three mutants of the partition's draw (5, 96, 109) and five of the
  top's (1, 90, 91, 93, 108) survive; the draws pass their bars. Each is
  explained in mutants-1: they change nothing reachable, or only cycles or
  pins that the specification leaves free. Top mutant 1 is caught by the
  partition's own bench at other pending-write latencies, which counts only
  for the partition's draw.
- `make signoff` has not been run end to end in one go.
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
