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

![The top's last finished layout, routed with no marker on earlier sources (top-route-10, commit ad8f0df)](runs/top-route-10.png)

The design is not signed off. The partition, built by one `make` chain,
gives SIGNOFF PASS on the current sources, with its 0 ps minimum on
`pw_rd_*` (channel-signoff-12, and rebuilt by `make` on a new machine
with the same figures, channel-signoff-13). Its latest build, routed
with no marker at 12 threads and taken through its ECO (channel-route-11),
is kept in `snapshot/lamprey_channel`; no sign-off has run on it. The top's RTL carries the mends of five
faults of the park store and the RAS sideband, listed under Open; no
layout of the top carries them. On the current sources the top has been
laid out through its clock stage and global route on the partition's
final views (top-route-14), and no further: no detailed route, ECO or
sign-off run of it has finished.
The top's last finished layout is top-route-10, routed with no marker at
commit ad8f0df on earlier sources and an earlier partition; it carries
none of those mends, and its partial sign-off run before its ECO
(top-signoff-3) met setup in both modes at every corner and left hold,
slew, clocks, IR, equiv and rtl open. What is closed and what is open is
listed below.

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
run is named. The top's layout and timing figures come from its last
finished layout, top-route-10 at commit ad8f0df, before its ECO
(top-signoff-3): earlier sources, without the RTL mends listed under Open,
on the earlier partition of channel-signoff-10. Where no run on that
layout exists, they come from the older 4.12:1 layouts (top-route-3,
top-signoff-1 and -2), marked so. Figures that rest on the SRAMs'
typical-only models, on placement parasitics or on the partition's views
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Retry check against all pending-write tags | one ck_half cycle | one cycle, newest match selected | bench `test=retry`, `make model` |
| Setup at SS, 1.2 GHz, 5% OCV | met | partition +13.1 ps; top met in both modes at every corner, routed, before its ECO (earlier sources) | channel-signoff-12, top-signoff-3 |
| Hold at FF (and SS) | met | partition +5.0 ps, both modes, every corner; top before its ECO -38.0 ps func FF (4,316 endpoints, the partitions' port inputs), -126.1 ps shift SS, -105.1 ps shift FF; on the current sources the clock stage reads FF -46.3 ps before its hold repair (tns -2.04 ns, 928 buffers) | channel-signoff-12, top-signoff-3, top-route-14 |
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

The figures and lists here come from the run records they name, the
latest being top-route-14 (the top's clock stage and global route at
commit d86d363 on the current sources), channel-signoff-13 (the
partition's last sign-off) and channel-route-11 (the partition routed
again at commit e336a17's flow and taken through its ECO, kept as a
snapshot). The RTL was
frozen at commit e748008; each later change gives its reason, a report or
a failing check, in its commit message.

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
  (channel-signoff-12); rebuilt from an empty build folder on a new
  machine, it passes again with the same figures (channel-signoff-13). `make handoff` last ran on the earlier layout of
  channel-signoff-10.
- Snapshots: `make channel-snapshot` keeps a routed or finished partition
  (and `make top-snapshot` the top's global route) as DEF with the
  attributes that DEF doesn't carry, and the restore stops unless the
  database writes the DEF back, has the same facts and gives the same
  views or per-net capacitance (`make snapshot-cases`, in CI, shows the
  read step failing on three bad inputs). The committed snapshot is the
  partition's final database of channel-route-11, after its ECO.
- On earlier sources and the partition of channel-signoff-10, the top
  routed by `make` with no marker (top-route-10, commit ad8f0df). Before
  its ECO (top-signoff-3) it passes gatesim, LVS, routing, grid,
  placement, macros, crossings, corners, sdc, constrained and exceptions,
  and meets setup in both modes at every corner.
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
  minutes), 4e27b4b (ci-4e27b4b, about 53 minutes), a810c26
  (ci-a810c26, about 41 minutes), d86d363 (ci-d86d363) and b0e7469
  (ci-b0e7469, about 67 minutes beside the partition's ECO).

Open (each sign-off miss is in `signoff/pending` with its figure and cause):

- Five faults mended in the top's RTL and carried by no layout. Each
  stays open until a signed-off layout carries its mend; the bench run
  named fails without it:
  - `rst_half_n` forgot a dump in progress: its slot was parked into under
    the dump and a second dump was delivered, not refused (commit 58db5f8;
    `test=reset_half`).
  - A dump in progress across `rst_mem_n`: its slot was parked into under
    it, and a waiting release then freed a stripe parked after the reset
    (commit 44394dd; `test=reset_mem`).
  - Dropped counts beyond 15 less the count in a waiting first word were
    lost, and the ck_half clear zeroed the count that the waiting word's
    transfer later takes off (commits adb0b07 and d1861de; `test=ras`,
    `test=reset_half`).
  - `rst_qtr_n` 44 to 49 ck_mem cycles after `rst_mem_n` left two park
    slots busy with no record naming them (commit c9ed965;
    `test=reset_mem`).
  - `rst_qtr_n` 24 to 51 ck_mem cycles after `rst_half_n` left the slots
    of emptied records busy (commit 783fac4; `test=reset_half`).
- The top's layout on the current sources stopped at global route, on
  the partition's final views (top-route-14): the clock stage reads FF
  hold -46.3 ps before its repair (tns -2.04 ns) and adds 928 hold
  buffers (40,200 placed cells); the global-route overflow is 191 (M2 25,
  M4 30, M6 136), 140 of it on M6 over the inner partitions and 51 in the
  strips along the die's north and south edges; FF hold at global route
  reads -26.3 ps (tns -20.8 ns). Its detailed route has not
  run to an end. The one earlier route on the mended RTL, on an earlier
  clock stage (top-route-13), stalled in those two strips (263 markers
  after 19 passes) and was stopped. Sign-off, whose gate-level simulation
  runs `test=ras`, `test=reset_mem`, `test=reset_half` and
  `test=reset_qtr` on the netlist, has not run on a top of the current
  sources.
- Hold of the top: on its last finished layout before the ECO, -38.0 ps
  func FF (4,316 endpoints, the partitions' port inputs), -126.1 ps shift
  SS and -105.1 ps shift FF (top-signoff-3). The partitions' registers
  clock after the top's at FF, so the top's inputs into them arrive
  early; the partition could not carry that delay itself (channel-eco-11,
  channel-route-8), so the top's clock stage places it (top-route-14). The
  ECOs of the earlier layouts did not route (top-eco-2) or legalize
  (top-eco-3).
- Flat timing, clock insertion and skew on the top-signoff-3 layouts: func
  SS setup -70.0 ps inside u_channel1 (ck_half reached the partition
  after ck_mem), FF hold -42.2 ps; ck_mem's latest register at 669.5 ps
  against 590 ps; skew ck_mem 152.5 ps and ck_half 131.8 ps against
  100 ps at SS. The review of the plan's port minimums and clock stations
  (PR-1) finds the same from the plan's own figures.
- Clock-pin slew at TT (323.7 ps on top-route-10; 53.8 ps at global route
  with the leaf buffers, top-cts-16), the port registers' skew
  (u_reset_mem.clear_copy[0] 52.6 ps off the mean at SS) and data slew
  (466 pins over at SS), all on the top before its ECO (top-signoff-3).
- The partition's stages run at 6 threads: at 12 (channel-route-11) the
  detailed route held one marker for 27 passes and took 2 h 55 min
  against 2 h 10 min. The committed snapshot comes from that 12-thread
  build (ECO at 12 threads too: func setup +15.1 ps SS, hold +5.0 ps FF),
  so a plain `make` doesn't give it back; no sign-off has run on it.
  `make channel-restore` has run only as its read step, on the routed
  snapshot in a scratch folder, and `make top-snapshot` and `make top-restore`
  have not run.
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
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks at both levels, both levels through placement with the flow checks, signoff's early runs, the floorplan check, and each check's bad inputs, the benches' phase checks and the snapshot's read step among them |
| `make model` | Both protocol models, outside CI (`make model-faults` shows each fault variant failing) |
| `make channel-place`, `make top-place` | Each level from synthesis through placement (6 threads for the partition and 4 for the top, as in CI) |
| `make channel-views` | The partition to GDS and its timing views: stitch, clock trees, routing, the timing ECO, fill (6 threads) |
| `make top-finish TOP_PARTITION_DB=build/lamprey_channel/final.odb` | The top on the routed partition, to GDS (8 threads) |
| `make channel-snapshot`, `make channel-restore` | Keeps the routed (`CHANNEL_SNAPSHOT_STAGE=routed`) or finished partition in `snapshot/lamprey_channel`, and rebuilds the build folder from it, then runs the partition's later stages |
| `make top-snapshot`, `make top-restore` | The same for the top's globally routed database, on a restored partition |
| `make top-bumps` | Writes `flow/lamprey_ecc/bumps.toml` for the current top core, after a floorplan change |
| `make signoff` | Both levels to GDS, the full `signoff run` of each level in both modes with `--record`, then the own scripts |
| `make own-checks` | The project's own sign-off scripts (`make own-checks-selftest` shows each failing on its bad input) |
| `make handoff` | The hand-off views of both levels with a manifest, the pin-order check and the crossing-skew report |
| `make pin-orders`, `make pin-order-cases` | Writes the pin orders into `doc/pins/` from the final layout, and shows the check failing on its bad inputs |

`build/` holds every generated file and is not committed.
