#!/usr/bin/env python3
# Crossing skew between ck_mem and the divided clocks

import sys
from collections import defaultdict
from pathlib import Path

# The specification's limit on the clock arrivals at a crossing flop pair
LIMIT_PS = 80.0


def fail(message):
    print(f"FAIL crossing_skew: {message}")
    sys.exit(1)


# Read each corner's pairs: launch clock, capture clock, launch flop,
# capture flop and the two arrivals in ps
if len(sys.argv) < 3:
    fail("give the report to write and the functional sessions' folders")
report_path = Path(sys.argv[1])
pairs = defaultdict(dict)
corners = []
for folder in sys.argv[2:]:
    summary = Path(folder) / "summary.txt"
    path = Path(folder) / "crossings.tsv"
    if not summary.is_file() or summary.read_text().splitlines()[-1:] != ["complete"]:
        fail(f"{summary} is missing or not complete")
    header = dict(line.split(" ", 1) for line in summary.read_text().splitlines()[:2])
    if header.get("mode") != "func" or "corner" not in header:
        fail(f"{summary} is not of a functional session")
    if not path.is_file():
        fail(f"no {path}")
    corner = header["corner"]
    corners.append(corner)
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            launch, capture, launch_flop, capture_flop = fields[:4]
            pairs[(launch, capture, launch_flop, capture_flop)][corner] = abs(float(fields[4]) - float(fields[5]))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: can't read '{line[:80]}'")
        count += 1
    print(f"crossing_skew: {count} flop pairs at {corner} from {path}")
if not pairs:
    fail("no crossing flop pair was found, though the design has crossings")

# Write every pair with its skew at each corner, worst first
unmatched = [key for key, skews in pairs.items() if len(skews) != len(corners)]
if unmatched:
    fail(f"{len(unmatched)} pairs appear at some corners only, such as {' -> '.join(unmatched[0][2:])}")
ranked = sorted(pairs.items(), key=lambda item: -max(item[1].values()))
report_path.parent.mkdir(parents=True, exist_ok=True)
with report_path.open("w") as report:
    report.write("# launch clock, capture clock, launch flop, capture flop, arrival difference in ps at "
                 + ", ".join(corners) + "\n")
    for (launch, capture, launch_flop, capture_flop), skews in ranked:
        report.write("\t".join([launch, capture, launch_flop, capture_flop] + [f"{skews[corner]:.1f}" for corner in corners]) + "\n")
print(f"crossing_skew: {len(pairs)} pairs written to {report_path}")

# Judge each direction at each corner
failures = 0
for direction in sorted({key[:2] for key in pairs}):
    for corner in corners:
        members = [(skews[corner], key) for key, skews in pairs.items() if key[:2] == direction]
        worst, key = max(members)
        over = sum(skew > LIMIT_PS for skew, _ in members)
        verdict = "FAIL" if over else "PASS"
        failures += bool(over)
        print(f"{verdict} {direction[0]} to {direction[1]} {corner}: worst {worst:.1f} ps of {LIMIT_PS:.0f}, "
              f"{over} of {len(members)} pairs over, worst {key[2]} -> {key[3]}")
if failures:
    fail(f"{failures} directions and corners hold pairs over {LIMIT_PS:.0f} ps")
print(f"PASS crossing_skew: every pair within {LIMIT_PS:.0f} ps")
