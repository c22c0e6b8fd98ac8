#!/usr/bin/env python3
# Clock skew and insertion delay across the hierarchy

import statistics
import sys
from collections import defaultdict
from pathlib import Path

# The specification's limits per functional clock, in ps
SKEW_LIMIT = 100.0
INSERTION_LIMIT = {"ck_mem": 590.0, "ck_half": 710.0, "ck_qtr": 710.0}


def fail(message):
    print(f"FAIL clock_skew_insertion: {message}")
    sys.exit(1)


def level(pin):
    return pin.split("/")[0] if pin.startswith("u_channel") and "/" in pin else "top"


if len(sys.argv) < 2:
    fail("name the functional sessions' folders")
failures = 0
for folder in sys.argv[1:]:
    summary = Path(folder) / "summary.txt"
    path = Path(folder) / "arrivals.tsv"
    if not summary.is_file() or summary.read_text().splitlines()[-1:] != ["complete"]:
        fail(f"{summary} is missing or not complete")
    header = dict(line.split(" ", 1) for line in summary.read_text().splitlines()[:2])
    if header.get("mode") != "func" or "corner" not in header:
        fail(f"{summary} is not of a functional session")
    if not path.is_file():
        fail(f"no {path}")
    corner = header["corner"]

    # Read each register clock pin's arrival
    arrivals = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            arrivals[fields[0]].append((float(fields[2]), fields[1]))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: can't read '{line[:80]}'")
    print(f"clock_skew_insertion: {sum(map(len, arrivals.values()))} register clock pins at {corner} from {path}")
    missing = sorted(set(INSERTION_LIMIT) - set(arrivals))
    if missing:
        fail(f"{path} holds no register of {', '.join(missing)}")

    # Judge the spread and the latest arrival of each clock
    for clock in sorted(INSERTION_LIMIT):
        earliest, latest = min(arrivals[clock]), max(arrivals[clock])
        skew = latest[0] - earliest[0]
        mean = statistics.mean(time for time, _ in arrivals[clock])
        levels = sorted({level(pin) for _, pin in arrivals[clock]})
        verdict = "PASS" if skew <= SKEW_LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} skew {clock} {corner}: {skew:.1f} ps of {SKEW_LIMIT:.0f} over {len(arrivals[clock])} registers "
              f"in {', '.join(levels)}, earliest {earliest[1]} at {earliest[0]:.1f}, latest {latest[1]} at {latest[0]:.1f}")
        verdict = "PASS" if latest[0] <= INSERTION_LIMIT[clock] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} insertion {clock} {corner}: latest {latest[0]:.1f} ps of {INSERTION_LIMIT[clock]:.0f}, mean {mean:.1f} ps")
if failures:
    fail(f"{failures} items missed")
print("PASS clock_skew_insertion: every functional clock within its skew and insertion limits")
