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

![Partition routed (channel-route-3)](runs/channel-route-3.png)

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Interface specification: ports, formats, code, ordering rules, configuration, RAS records, resets |
| `doc/plan.rst` | Design plan: levels, sizes, clocks, crossings, resets, floorplan, power, scan |
| `doc/design_review.rst` | Review table of the plan's faults and the cases of its second review, with the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the pending-write and retry ordering, what they check and found |
| `runs/` | Run table (`runs.csv`), cell counts (`size.rst`) and a record of each run that decided something |

## Targets and measured figures

Figures come from the runs named in the last column, with the run records
in `runs/`. The bench, coverage and mutants figures are from the RTL of
commit 34fe3a5 (the frozen RTL with the `div_sync` register). Placement
figures of both levels are from CI at 47f35fb (runs/ci-47f35fb.rst), which
passed on a clean clone in about 22 minutes; the top's back end continues
from an 8-thread placement of the same commit (top-place-4), which differs
from CI's 4-thread one. Timing at placement uses ideal clocks and
placement-estimated wires, and every figure that rests on the SRAMs'
typical-only models is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Bench runs | all pass | 12 of 12 pass | `signoff --only lock,design,bench` |
| Line and branch coverage | 90% | top 99.8% lines, 99.4% branches; partition 99.8%, 99.2% | `signoff --only coverage` |
| Mutants caught, top draw | 26 of 30, 14 of 20 control | passes, 4 survivors (1, 90, 91, 108) | top-signoff-1 |
| Mutants caught, partition draw | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | channel-signoff-1 |
| Protocol models | no error, no deadlock | pass, 19 fault variants each caught | `make model` |
| Partition setup WNS, slow corner | within about 5% of the period | placement +20.1 ps; routed and extracted -64.2 ps (sign-off -66.0 ps) | channel-place-5, channel-route-3 |
| Partition hold, fast corner | met | -14.0 ps routed (sign-off -12.8 ps func, -14.4 ps shift) | channel-route-3 |
| Partition detailed routing | no marker | 0 markers after 12 passes | channel-route-3 |
| Partition DRC, LVS, grid, IR, power | as the limits give | pass (DRC on the windows that the deck drew; IR with ideal supplies at its M5 pins), 18.5 mW | channel-signoff-1 |
| Top setup WNS at placement, slow corner | within about 5% of the period | ck_mem +1.8 ps, ck_half +296.5 ps, ck_qtr +288.7 ps (CI, 4 threads); -38.7, -69.6, +252.6 ps (8 threads) | CI at 47f35fb, top-place-4 |
| Top clock trees | insertion at most 590 ps (ck_mem), 710 ps divided | about 825 ps slow in the estimate, 1,000 ps latest on the routed layout; hold repaired in the estimate (+2.3 ps, 6,648 buffers) | top-cts-5, top-signoff-1 |
| Top detailed routing | no marker | 0 markers after 6 passes, 591 global overflows | top-route-3 |
| Top routed, extracted | met | setup -80.8 ps slow (scan outputs); hold -150.2 ps fast, tns -275,467 ps, not repaired | top-route-3 |
| Flat timing, both levels | met | func SS setup -128.5 ps, func FF hold -137.9 ps, shift SS hold -246.1 ps | own `flat_timing` (top-signoff-1) |
| Top IR drop, bumps on M9 | 2.25% | VDD 2.84%, VSS 4.82% | top-signoff-1 |
| Starting utilization | 52% | partition 52.0%, center slot 52.6% placed | channel-place-5, CI at 47f35fb |
| Outline | strip of about 4.5:1 | 709.2 x 172.3 um, 4.12:1 (4.5:1 needs 154.5 um partitions, see the plan) | top-place-4 |
| Placed cells | about 116,000 | 4 x 53,622 + 34,559 = 249,047 placed; top 43,075 routed | channel-place-5, CI at 47f35fb, top-route-3 |
| Vt mix | SLVT at most 25% | 5.0% partition, 3.4% top | own `vt_mix` on the final layouts (top-signoff-1) |
| Four-state reset simulation | no control output unknown | 33 of 33 known | own `fourstate` |
| Scan shift | every chain flushes | 16 partition chains and 16 top chains (up to 4,050 flops) pass | own `scan_shift` on the final netlists (top-signoff-1) |
| Crossing skew, ck_mem and divided clocks | at most 80 ps a pair | up to 126.7 ps between ck_mem and ck_half at SS; ck_qtr pairs within 74.9 ps | own `crossing_skew` (top-signoff-1) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 20 passed, every miss listed in `signoff/pending` (first run FAIL on two entries since fixed) | top-signoff-1, -2 |

## What is closed and what is open

The RTL was frozen at commit e748008. One change followed, with its reason
from a report: commit 34fe3a5 registers `div_sync` on the ck_mem tree
before it loads the divider, because the divider's flops at the clock root
could not meet a budget counted from the registers' mean arrival
(top-cts-3). A later RTL change needs a reason from a report, a review or
a failing test, given in its commit.

Closed:

- The specification, the protocol models, the reference model, the RTL of both
  levels and the testbench. The bench passes all twelve runs, and coverage
  and both mutants draws pass their bars.
- The partition from synthesis to GDS (`make channel-views`): scan chains,
  clock trees, routing with no detailed-route marker, fill, GDS and timing
  views written one corner per session. Its full `signoff run` ends SIGNOFF
  OPEN (channel-signoff-1, run again as channel-signoff-2 after the `div_sync` change), with its misses listed in `signoff/pending`.
- The top from synthesis to GDS on the routed partition (`make top-finish
  TOP_PARTITION_DB=build/lamprey_channel/final.odb`): placement with the
  logic in the center slot, scan chains, clock trees with the partition
  feeds and a branch of its own for the `div_sync` register, hold repaired
  in the clock stage's estimate, global routing that converges, detailed
  routing with no marker, fill and the GDS merged with the partition's
  layout (top-route-3). Its full `signoff run` in both modes is recorded
  as top-signoff-1 and -2 (SIGNOFF OPEN), with its misses listed in `signoff/pending`.
- The project's own sign-off scripts, run by `make own-checks` on both
  final layouts: flat timing, crossing skew, skew and insertion,
  utilization, Vt mix, clock slew, the four-state simulation and scan
  shift. Their results are listed under Open where they miss.
- CI (`make ci`, run by `.ci/run`): the function checks at both levels with
  coverage, both flows through placement with the flow checks, signoff's
  early runs and the floorplan check.

Neither level is signed off.

Open:

- Partition sign-off misses, each in `signoff/pending` with its figure:
  setup -66 ps and hold -13 to -14 ps at sign-off, data slew over 320 ps on
  76 pins at SS and clock slew 0.6 ps over its limit on two pins,
  gate-level simulation (RTL assertions fire at the first edge, before any
  reset) and the rtl check's register pairing in the tag address array. A
  scripted ECO (`make channel-eco`, channel-eco-1) repairs setup and hold in
  its estimate, but its detailed routing stops at DRT-1231 on a scan enable
  pin that it did not touch, so it is not in the chain yet.
- Top sign-off misses, each in `signoff/pending` with its figure
  (top-signoff-1). The largest are hold at the fast corner (-150 ps,
  unrepaired after routing: the gated branches of the top's trees come in
  far later on routed wires than in the clock stage's estimate), the clock
  insertion delay (about 825 ps against 590 ps: the partition's own 300 ps
  plus 410 to 480 ps of feeds to its pins), static IR drop with the M9
  bumps (VDD 2.84%, VSS 4.82% against 2.25%), n-wells without a tap, and
  equivalence at 18 partition scan inputs that the top's scan segments
  drive.
- Own-check misses on the final layouts: flat timing (func SS setup
  -128.5 ps; hold -148.4 ps SS, -137.9 ps FF; shift hold -246.1 ps),
  crossing skew (up to 126.7 ps of 80 between ck_mem and ck_half inside
  the partitions as the top clocks them), skew (ck_mem 955 ps including the
  divider's own flops at the root, ck_half 256 ps) and insertion (ck_mem
  1000 ps, ck_half 1115 ps, ck_qtr 888 ps at SS).
- Size. The block places about 250,000 cells, against the 116,000 first
  planned. `PENDING_ENTRIES` is at 16, the setting nearest the plan, and the
  corrected planned size with its reason is in the plan's "Levels and sizes".
- Outline. The strip is 4.12:1 against about 4.5:1; the plan's "Outline at
  the RTL freeze" derives the 4.5:1 die.
- After `rst_mem_n`, the two sideband records already formed keep a park
  slot number that a later stripe may reuse (interface specification,
  "Resets"). The bench's `test=ras` checks that no more than those two do.
- Six mutants of the partition's draw and four of the top's survive. Each
  was read against the specification: partition mutants 5, 92 and 97 and
  top mutant 108 change nothing reachable (a counter already at zero at
  every clear, a register reloaded every cycle, a record entry that is
  only used when full, which the traffic never reaches); mutants 26, 96 and
  101 and top mutants 1, 90 and 91 change only partition pins or cycles
  that the specification leaves free, so only a bench of the partition on
  its own could see 26 and 96.
- `make signoff` runs every stage and check from a clean checkout; it has
  not been run end to end in one go, and ends with a failure while the
  misses above stand.

## Building

The project needs these installed tools: OpenROAD and OpenSTA, Yosys with
`read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, `rumur` (Debian package, for the protocol
models only) and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks at both levels, both levels through placement with the flow checks, signoff's early runs and the floorplan check, and each check's bad inputs |
| `make model` | Both protocol models, outside CI (`make model-faults` shows each fault variant failing) |
| `make channel-place`, `make top-place` | Each level from synthesis through placement |
| `make channel-views` | The partition to GDS and its timing views (channel-stitch, -cts, -route, -finish on the way) |
| `make top-finish TOP_PARTITION_DB=build/lamprey_channel/final.odb` | The top on the routed partition, to GDS (top-stitch, -cts, -route on the way) |
| `make signoff` | Both levels to GDS, the full `signoff run` of each level in both modes with `--record`, then the own scripts |
| `make own-checks` | The project's own sign-off scripts (`make own-checks-selftest` shows each failing on its bad input) |

`build/` holds every generated file and is not committed.
