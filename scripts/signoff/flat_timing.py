#!/usr/bin/env python3
# Flat timing verdict

import re
import sys
from pathlib import Path

failures = 0


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


# Read one session's summary, which its last line marks as complete
def read_summary(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        fail(f"no {path}; the session did not run or stopped early")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        fail(f"{path} is not complete")
    values = {}
    for line in lines[:-1]:
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            fail(f"{path}: can't read '{line}'")
        values[match.group(1)] = match.group(2)
    for key in ("mode", "corner", "unannotated_loaded_nets", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        if key not in values:
            fail(f"{path} gives no {key}")
    return values


if len(sys.argv) < 2:
    fail("name the session folders")
for folder in sys.argv[1:]:
    summary = read_summary(folder)
    label = f"{summary['mode']} {summary['corner']}"
    print(f"flat_timing: reading {folder}")
    unannotated = int(summary["unannotated_loaded_nets"])
    if unannotated:
        print(f"FAIL parasitics {label}: {unannotated} loaded nets have no parasitics (see {folder}/annotation.txt)")
        failures += 1
    else:
        print(f"PASS parasitics {label}: every loaded net annotated")
    for check in ("setup", "hold"):
        worst = float(summary[f"{check}_wns_ps"])
        total = float(summary[f"{check}_tns_ps"])
        verdict = "PASS" if worst >= 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {check} {label}: worst slack {worst:.1f} ps, total negative {total:.1f} ps "
              f"(paths in {folder}/{check}.paths.txt)")

if failures:
    fail(f"{failures} items missed")
print(f"PASS flat_timing: {len(sys.argv) - 1} sessions met setup and hold")
