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
in `runs/`. The bench, coverage and mutants figures are from the frozen RTL
(commit e748008) and the bench of commit de6d6a6. Placement figures of both
levels are from CI at db3ce56 (runs/ci-db3ce56.rst), which passed on a clean
clone in 23 minutes. Timing at placement uses ideal clocks and
placement-estimated wires, and every figure that rests on the SRAMs'
typical-only models is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per channel | at least 307 Gb/s | 307.3 Gb/s | bench `test=workload` |
| Read latency, PHY pins to host pins | at most 11 ck_mem cycles | 9 cycles | bench `test=workload` |
| Bench runs | all pass | 12 of 12 pass | `signoff --only lock,design,bench` |
| Line and branch coverage | 90% | top 99.8% lines, 99.4% branches; partition 99.8%, 99.2% | `signoff --only coverage` |
| Mutants caught, top draw | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, partition draw | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | channel-signoff-1 |
| Protocol models | no error, no deadlock | pass, 19 fault variants each caught | `make model` |
| Partition setup WNS, slow corner | within about 5% of the period | placement +20.1 ps; routed and extracted -64.2 ps (sign-off -66.0 ps) | channel-place-5, channel-route-3 |
| Partition hold, fast corner | met | -14.0 ps routed (sign-off -12.8 ps func, -14.4 ps shift) | channel-route-3 |
| Partition detailed routing | no marker | 0 markers after 12 passes | channel-route-3 |
| Partition DRC, LVS, grid, IR, power | as the limits give | pass (DRC on the windows that the deck drew; IR with ideal supplies at its M5 pins), 18.5 mW | channel-signoff-1 |
| Top setup WNS at placement, slow corner | within about 5% of the period | ck_mem -24.3 ps, ck_half +294.7 ps, ck_qtr +171.3 ps | top-place-3, CI at db3ce56 (estimate) |
| Top after clock tree | insertion at most 590 ps (ck_mem) | 901 ps slow; setup -495.2 ps (div_sync), hold -75.7 ps fast, not repaired | top-cts-3 (on early partition views) |
| Starting utilization | 52% | partition 52.0%, center slot 51.8% placed | channel-place-5, top-place-3 |
| Outline | strip of about 4.5:1 | 712.8 x 169.8 um, 4.20:1 (4.5:1 needs 156.1 um partitions, see the plan) | top-stitch-1 |
| Placed cells | about 116,000 | 4 x 53,622 + 35,536 = 250,024 | channel-place-5, top-place-3 |
| Vt mix | SLVT at most 25% | 4.5% partition, 3.3% top | own `vt_mix` on channel-cts-3 and top-place-1 |
| Four-state reset simulation | no control output unknown | 33 of 33 known | own `fourstate` |
| Scan shift, partition | every chain flushes | 16 chains pass on the routed netlist | own `scan_shift` on channel-route-3 |
| Top routing, GDS and sign-off; flat timing, skew, insertion, crossing skew | as the limits give | global routing stopped unconverged; the rest not run | top-route-1, top-route-2 |

## What is closed and what is open

The RTL is frozen at commit e748008. A later RTL change needs a reason from
a report, a review or a failing test, given in its commit.

Closed:

- The specification, the protocol models, the reference model, the RTL of both
  levels and the testbench. The bench passes all twelve runs, and coverage
  and both mutants draws pass their bars.
- The partition from synthesis to GDS (`make channel-views`): scan chains,
  clock trees, routing with no detailed-route marker, fill, GDS and timing
  views written one corner per session. Its full `signoff run` ends SIGNOFF
  OPEN (channel-signoff-1): it passes size, placement, structure, design,
  crossings, equiv, grid, lvs, parasitics, power, drc, ir, routing,
  coverage, bench, mutants, corners, exceptions, constrained and sdc, and
  its misses are listed in `signoff/pending`. The partition is not signed
  off.
- CI (`make ci`, run by `.ci/run`): the function checks at both levels with
  coverage, both flows through placement with the flow checks, signoff's
  early runs and the floorplan check.

Open:

- Partition sign-off misses, each in `signoff/pending` with its figure:
  setup -66 ps and hold -13 to -14 ps at sign-off, data slew over 320 ps on
  76 pins at SS and clock slew 0.6 ps over its limit on two pins (no ECO
  on the routed database yet), gate-level simulation (top RTL assertions
  fire before the reset synchronizers flush in runs with random initial
  state), and the rtl check's register pairing in the tag address array.
- Top back end. Scan stitching runs. The clock trees (top-cts-3) were
  balanced on partition views written after the partition's clock tree,
  not on its final views. Insertion is 901 ps at the slow corner against
  590 ps, `div_sync` misses setup into the divider by about 495 ps, and hold
  is not repaired, because a full repair (12,851 buffers) found no room in
  the 2.4 and 3.2 um port bands. Global routing of the top did not converge
  around the clock feeds (top-route-1 and -2) and was stopped. Detailed
  routing, the top's GDS, its full `signoff run`, the flat timing, skew, insertion, crossing-skew, utilization and
  Vt-mix scripts on the final layouts and `make signoff` as a whole have
  not completed. The plan's port bands, the feeds to the partition clock
  pins and a `div_sync` register on the ck_mem tree are the next changes.
- Size. The block places about 250,000 cells, against the 116,000 first
  planned. `PENDING_ENTRIES` is at 16, the setting nearest the plan, and the
  corrected planned size with its reason is in the plan's "Levels and sizes".
- Outline. The strip is 4.20:1 against about 4.5:1; the plan's "Outline at
  the RTL freeze" derives the 4.5:1 die.
- After `rst_mem_n`, the two sideband records already formed keep a park
  slot number that a later stripe may reuse (interface specification,
  "Resets"). The bench's `test=ras` checks that no more than those two do.
- Six mutants of the partition's draw and one of the top's survive. Each
  was read against the specification: partition mutants 5, 92 and 97 and
  top mutant 108 change nothing reachable (a counter already at zero at
  every clear, a register reloaded every cycle, a record entry that is
  only used when full, which the traffic never reaches); mutants 26, 96 and
  101 and top mutants 1, 90 and 91 change only partition pins or cycles
  that the specification leaves free, so only a bench of the partition on
  its own could see 26 and 96.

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
