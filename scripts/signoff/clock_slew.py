#!/usr/bin/env python3
# Clock slew against the SDC's clock-path limits

import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("OWN_BUILD", "build/own")) / "clock_slew"
TIMEOUT = int(os.environ.get("OWN_TIMEOUT", "3600"))
CASE = os.environ.get("CASE", "")
LEVELS = os.environ.get("LEVELS", "lamprey_channel lamprey_ecc").split()
CORNERS = ["SS", "FF"]


def fail(message):
    print(f"FAIL clock_slew: {message}")
    sys.exit(1)


# Find the clock-path slew limits in an SDC's commands, comments left out
def clock_path_limits(text):
    commands = re.sub(r"\\\n", " ", text).splitlines()
    return [line.strip() for line in commands
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line.split("#")[0]]


# Read every SDC in constraints/ and the test case's commands
sdcs = sorted(Path("constraints").glob("*.sdc"))
if not sdcs:
    fail("constraints/ holds no SDC")
case_limits = clock_path_limits(Path(CASE).read_text()) if CASE else []
if CASE:
    print(f"clock_slew: planting {CASE}, which sets {len(case_limits)} clock-path limits in every session")
sessions = []
for sdc in sdcs:
    found = clock_path_limits(sdc.read_text())
    print(f"clock_slew: {sdc} sets {len(found)} clock-path slew limits" + (f": {found[0]}" if found else ""))
    match = re.fullmatch(r"(lamprey_channel|lamprey_ecc)\.(\w+)\.sdc", sdc.name)
    if (found or case_limits) and match and match.group(1) in LEVELS:
        sessions.append((match.group(1), match.group(2), sdc))
if not sessions:
    print("NOTE clock_slew: no SDC sets set_max_transition -clock_path, so no clock slew limit of the project's "
          "own applies and the clock trees are left to sign-off's clock-pin slew check")
    print("PASS clock_slew: nothing to measure")
    sys.exit(0)

# Time each level and mode that sets a limit at both corners
failures = 0
for level, mode, sdc in sessions:
    for corner in CORNERS:
        key = "CHANNEL" if level == "lamprey_channel" else "TOP"
        environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, SDC=str(sdc),
                           NETLIST=os.environ.get(f"{key}_NETLIST", ""),
                           SPEF=os.path.join(os.environ.get(f"{key}_PARASITICS", ""), f"{corner}.spef"),
                           OUT=str(BUILD / f"{level}.{mode}.{corner}"))
        if level == "lamprey_ecc":
            view = "slow" if corner == "SS" else "fast"
            environment["CHANNEL_LIB"] = os.path.join(os.environ.get("CHANNEL_VIEWS", ""), f"lamprey_channel_{view}.lib")
        log = BUILD / f"{level}.{mode}.{corner}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        print(f"clock_slew: timing {level} {mode} {corner}, log {log}")
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/signoff/clock_slew.tcl"], env=environment,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        except FileNotFoundError:
            fail("sta is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{level} {mode} {corner} ran past {TIMEOUT} s")
        log.write_text(result.stdout)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        print("\n".join(verdicts) if verdicts else f"FAIL clock_slew: {level} {mode} {corner} printed no verdict")
        if result.returncode != 0 or not any(line.startswith(f"PASS clock_slew {level}") for line in verdicts):
            failures += 1
if failures:
    fail(f"{failures} of {2 * len(sessions)} sessions found clock pins over their limit or did not finish")
print(f"PASS clock_slew: every clock pin within its limit in {2 * len(sessions)} sessions")
