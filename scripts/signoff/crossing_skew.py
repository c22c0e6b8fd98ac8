#!/usr/bin/env python3
# Crossing skew between ck_mem and the divided clocks

import sys
from collections import defaultdict
from pathlib import Path

# The specification's limit on the clock arrivals at a crossing flop pair
LIMIT_PS = 80.0
WORST_LISTED = 20


def fail(message):
    print(f"FAIL crossing_skew: {message}")
    sys.exit(1)


# With --report-only, pairs over the limit are listed as misses in the
# report and the script still succeeds, so that the hand-off can carry the
# report of a layout that misses. Anything it can't read still fails.
arguments = sys.argv[1:]
report_only = "--report-only" in arguments
arguments = [argument for argument in arguments if argument != "--report-only"]
if len(arguments) < 2:
    fail("give the report to write and the functional sessions' folders")
report_path = Path(arguments[0])

# Read each corner's pairs: launch clock, capture clock, launch flop,
# capture flop and the two arrivals in ps
pairs = defaultdict(dict)
corners = []
for folder in arguments[1:]:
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
    if corner in corners:
        fail(f"two sessions of corner {corner}")
    corners.append(corner)
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            launch, capture, launch_flop, capture_flop = fields[:4]
            pairs[(launch, capture, launch_flop, capture_flop)][corner] = (float(fields[4]), float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: can't read '{line[:80]}'")
        count += 1
    print(f"crossing_skew: {count} flop pairs at {corner} from {path}")
if not pairs:
    fail("no crossing flop pair was found, though the design has crossings")
unmatched = [key for key, arrivals in pairs.items() if len(arrivals) != len(corners)]
if unmatched:
    fail(f"{len(unmatched)} pairs appear at some corners only, such as {' -> '.join(unmatched[0][2:])}")


def skew(key, corner):
    launch_arrival, capture_arrival = pairs[key][corner]
    return abs(capture_arrival - launch_arrival)


# Judge each direction at each corner
directions = sorted({key[:2] for key in pairs})
summary_lines = []
failures = 0
for direction in directions:
    for corner in corners:
        members = [(skew(key, corner), key) for key in pairs if key[:2] == direction]
        worst, key = max(members)
        over = sum(value > LIMIT_PS for value, _ in members)
        verdict = "FAIL" if over else "PASS"
        failures += bool(over)
        line = (f"{direction[0]} to {direction[1]} {corner}: worst {worst:.1f} ps of {LIMIT_PS:.0f}, "
                f"{over} of {len(members)} pairs over, worst {key[2]} -> {key[3]}")
        summary_lines.append(f"{verdict} {line}")
        print(f"{verdict} {line}")

# Write every pair at each corner, worst first, then the counts and the
# worst pairs
ranked = {corner: sorted(pairs, key=lambda key: (-skew(key, corner), key)) for corner in corners}
over_total = sum(skew(key, corner) > LIMIT_PS for key in pairs for corner in corners)
worst_pairs = sorted(((skew(key, corner), corner, key) for key in pairs for corner in corners),
                     key=lambda item: (-item[0], item[1], item[2]))[:WORST_LISTED]
report_path.parent.mkdir(parents=True, exist_ok=True)
partial = report_path.with_name(report_path.name + ".partial")
with partial.open("w") as report:
    report.write("# Crossing skew between ck_mem and the divided clocks, functional mode, at "
                 + " and ".join(corners) + "\n")
    report.write("# Each arrival is the flop's clock arrival in ps, midway between early and late. The difference is\n")
    report.write(f"# capture minus launch, and a pair misses when it is more than {LIMIT_PS:.0f} ps either way.\n")
    report.write("corner\tlaunch_clock\tcapture_clock\tlaunch_flop\tcapture_flop\t"
                 "launch_arrival_ps\tcapture_arrival_ps\tdifference_ps\tlimit_ps\tverdict\n")
    for corner in corners:
        for key in ranked[corner]:
            launch_arrival, capture_arrival = pairs[key][corner]
            verdict = "miss" if skew(key, corner) > LIMIT_PS else "pass"
            report.write("\t".join([corner, *key, f"{launch_arrival:.2f}", f"{capture_arrival:.2f}",
                                    f"{capture_arrival - launch_arrival:.2f}", f"{LIMIT_PS:.0f}", verdict]) + "\n")
    report.write(f"# Summary: {len(pairs)} flop pairs, {over_total} of {len(pairs) * len(corners)} "
                 f"pair and corner results over {LIMIT_PS:.0f} ps\n")
    for line in summary_lines:
        report.write(f"# {line}\n")
    report.write(f"# The {len(worst_pairs)} worst pairs\n")
    for value, corner, key in worst_pairs:
        report.write(f"# {corner} {key[0]} to {key[1]} {value:.1f} ps: {key[2]} -> {key[3]}\n")
partial.rename(report_path)
print(f"crossing_skew: {len(pairs)} pairs written to {report_path}, {over_total} results over {LIMIT_PS:.0f} ps")

if failures and report_only:
    print(f"crossing_skew: the misses are listed in {report_path}, not judged here")
elif failures:
    fail(f"{failures} directions and corners hold pairs over {LIMIT_PS:.0f} ps")
else:
    print(f"PASS crossing_skew: every pair within {LIMIT_PS:.0f} ps")
