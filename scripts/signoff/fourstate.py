#!/usr/bin/env python3
# Four-state reset simulation

import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("OWN_BUILD", "build/own")) / "fourstate"
TIMEOUT = int(os.environ.get("OWN_TIMEOUT", "900"))
CASE = os.environ.get("CASE", "")
STDCELL = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
SRAM_MODELS = ["models/fakeram_256x128.sv", "models/fakeram7_256x34.sv", "models/fakeram7_64x256.sv"]
BENCH = "tb/fourstate/fourstate_tb.sv"


def fail(message):
    print(f"FAIL fourstate: {message}")
    sys.exit(1)


def run(command, log):
    print(f"fourstate: running {shlex.join(command[:2])} ..., log {log}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT} s")
    log.write_text(result.stdout)
    return result


# Rewrite a part-select after a variable index as a shift and a size cast,
# which Icarus accepts. The meaning is unchanged for any r-value.
def rewrite(line):
    line = re.sub(r"\b(\w+\[\w+\])\[([^\[\]:]+?)\s*\+:\s*([^\[\]]+?)\]", r"(\3)'(\1 >> (\2))", line)
    line = re.sub(r"\b(\w+\[\w+\])\[([^\[\]:]+?)\s*-:\s*([^\[\]]+?)\]", r"(\3)'(\1 >> ((\2) - (\3) + 1))", line)
    return re.sub(r"\b(\w+\[\w+\])\[([^\[\]:]+?):([^\[\]:]+?)\]", r"((\2) - (\3) + 1)'(\1 >> (\3))", line)


# Collect the sources
shutil.rmtree(BUILD / "rewritten", ignore_errors=True)
BUILD.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())
if design.get("top") != "lamprey_ecc":
    fail("design.json does not name lamprey_ecc as its top")
sources = list(design["files"]) + SRAM_MODELS + [str(STDCELL / name) for name in CELL_MODELS] + [BENCH]
missing = [name for name in sources if not Path(name).is_file()]
if missing:
    fail(f"missing source {missing[0]}")
print(f"fourstate: {len(design['files'])} RTL files, {len(SRAM_MODELS)} SRAM models, {len(CELL_MODELS)} kit cell model files")

# Compile with SYNTHESIS defined, which leaves out the next-cycle
# assertions that Icarus can't parse. Each line that Icarus can't index is
# rewritten in a copy, and the compile repeated.
image = BUILD / "fourstate.vvp"
compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-DSYNTHESIS", "-o", str(image), "-s", "fourstate_tb"]
result = run(compile_command + sources, BUILD / "compile.log")
unindexed = sorted(set(re.findall(r"^(\S+?):(\d+): error: Array index expressions must be constant here", result.stdout, re.M)))
if result.returncode != 0 and unindexed:
    for name, number in unindexed:
        copy = BUILD / "rewritten" / name
        if not copy.exists():
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(Path(name).read_text())
        lines = copy.read_text().split("\n")
        changed = rewrite(lines[int(number) - 1])
        if changed == lines[int(number) - 1]:
            fail(f"{name}:{number} has a variable index that this script can't rewrite")
        lines[int(number) - 1] = changed
        copy.write_text("\n".join(lines))
        print(f"NOTE fourstate: {name}:{number} is simulated as: {changed.strip()}")
    sources = [str(BUILD / "rewritten" / name) if (BUILD / "rewritten" / name).exists() else name for name in sources]
    result = run(compile_command + sources, BUILD / "compile.log")
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if "error" in line]
    fail(f"iverilog stopped with {len(errors)} errors, such as: {errors[0] if errors else result.stdout[-300:]}")

# Run, with any plusargs that a test case gives
plusargs = []
if CASE:
    print(f"fourstate: planting {CASE}")
    plusargs = [line.strip() for line in Path(CASE).read_text().splitlines() if line.startswith("+")]
result = run(["vvp", "-n", str(image)] + plusargs, BUILD / "run.log")
for line in result.stdout.splitlines():
    if line.startswith(("fourstate:", "PASS", "FAIL", "ERROR", "FATAL")):
        print(line)

# Judge from the bench's summary
summary = re.search(r"^fourstate: (\d+) passed, (\d+) failed$", result.stdout, re.M)
if not summary:
    fail(f"the simulation ended (status {result.returncode}) without its summary; see {BUILD / 'run.log'}")
if int(summary.group(2)) or result.returncode:
    fail(f"{summary.group(2)} control outputs are unknown after reset")
if int(summary.group(1)) == 0:
    fail("the bench watched nothing")
print(f"PASS fourstate: no control output is unknown after reset ({summary.group(1)} watched)")
