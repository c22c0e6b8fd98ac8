#!/usr/bin/env python3
# Scan shift simulation

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVEL = os.environ.get("LEVEL", "")
BUILD = Path(os.environ.get("OWN_BUILD", "build/own")) / "scan" / LEVEL
THREADS = os.environ.get("OWN_THREADS", "2")
TIMEOUT = int(os.environ.get("OWN_TIMEOUT", "3600"))
CASE = os.environ.get("CASE", "")
CHAIN_COUNT = 16
LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
          "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
SRAM_MODELS = ["models/fakeram_256x128.sv", "models/fakeram7_256x34.sv", "models/fakeram7_64x256.sv"]


def fail(message):
    print(f"FAIL scan_shift {LEVEL}: {message}")
    sys.exit(1)


def need(variable):
    path = os.environ.get(variable, "")
    if not path or not Path(path).is_file():
        fail(f"{variable} names no file ({path or 'unset'})")
    return path


def run(command, log, folder=None):
    print(f"scan_shift: running {Path(command[0]).name}, log {log}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT, cwd=folder)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {TIMEOUT} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n  ".join(result.stdout.strip().splitlines()[-5:])
        fail(f"{Path(command[0]).name} stopped with status {result.returncode}:\n  {tail}")
    return result.stdout


# Read a chain description: a header line per chain, then its flops
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) domain (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] inverts (yes|no)", line)
        if header:
            index = int(header.group(1))
            if index in chains or int(header.group(4)) != index or int(header.group(5)) != index:
                fail(f"{path}:{number}: chain {index} is given twice or names another chain's ports")
            current = chains[index] = {"length": int(header.group(3)), "inverts": header.group(6) == "yes", "flops": []}
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: can't read '{line.strip()[:60]}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} describes chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


# Collect the netlists and the expected chains
if LEVEL not in ("lamprey_channel", "lamprey_ecc"):
    fail("set LEVEL to lamprey_channel or lamprey_ecc")
for tool in ("yosys", "verilator"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")
channel_netlist = need("CHANNEL_NETLIST")
channel_chains = read_chains(need("CHANNEL_CHAINS"))
netlists = [channel_netlist]
expected = {index: dict(chain) for index, chain in channel_chains.items()}
if LEVEL == "lamprey_ecc":
    # Each top chain runs through the chain of its index in every partition
    # and through the top's own flops, which the top's file lists
    top_chains = read_chains(need("TOP_CHAINS"))
    netlists = [need("TOP_NETLIST"), channel_netlist] + SRAM_MODELS
    for index, chain in top_chains.items():
        expected[index]["length"] = 4 * channel_chains[index]["length"] + chain["length"]
        expected[index]["inverts"] = chain["inverts"]
        for copy in range(4):
            expected[index]["inverts"] ^= channel_chains[index]["inverts"]
    print("scan_shift: each top chain is expected as the four partitions' chain of its index and the top's own flops")
for name in netlists:
    if not Path(name).is_file():
        fail(f"missing {name}")
if CASE:
    print(f"scan_shift: planting {CASE}")
    exec(Path(CASE).read_text())
longest = max(chain["length"] for chain in expected.values())
print(f"scan_shift: {LEVEL}, {CHAIN_COUNT} chains of up to {longest} flops, netlists {', '.join(netlists)}")

# Model the kit's cells from their Liberty functions
BUILD.mkdir(parents=True, exist_ok=True)
reads = " ".join(f"read_liberty -ignore_miss_func {LIBERTY}/asap7sc7p5t_{group.format(vt=vt)};"
                 for vt in ("LVT", "RVT", "SLVT") for group in GROUPS)
cells = BUILD / "cells.v"
run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], BUILD / "cells.log")

# Build the bench in Verilator
sources = [str(cells), "tb/scan/icg_cells.v"] + netlists + ["tb/scan/scan_tb.sv"]
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
           "--x-initial", "unique", "-j", THREADS, "--top-module", "scan_tb", "-Mdir", str(BUILD / "obj")]
if LEVEL == "lamprey_ecc":
    command.append("-DTOP_LEVEL")
run(command + sources, BUILD / "verilator.log")

# Shift long enough to flush the longest chain with room to compare
cycles = longest + 256
run([str((BUILD / "obj" / "Vscan_tb").resolve()), f"+cycles={cycles}", "+seed=7",
     "+verilator+rand+reset+2", "+verilator+seed+7"], BUILD / "run.log", BUILD)
rows = [line.split() for line in (BUILD / "scan.trace").read_text().splitlines()]
if len(rows) != cycles or any(len(row) != 2 or not all(re.fullmatch(r"[0-9a-f]{4}", word) for word in row) for row in rows):
    fail(f"the trace holds {len(rows)} readable cycles of {cycles}")

# Find each chain's delay and inversion from its two streams. The first
# flop takes scan_in at edge k and the stream leaves the last of L flops
# after edge k + L - 1, so a chain of L flops shows a delay of L - 1.
failures = 0
for index in range(CHAIN_COUNT):
    bits_in = "".join(str(int(row[0], 16) >> index & 1) for row in rows)
    bits_out = "".join(str(int(row[1], 16) >> index & 1) for row in rows)
    flipped = bits_in.translate(str.maketrans("01", "10"))
    found = [(delay + 1, stream is flipped) for delay in range(cycles - 64)
             for stream in (bits_in, flipped) if bits_out[delay:] == stream[:cycles - delay]]
    want = expected[index]
    shape = f"{want['length']} flops, {'inverting' if want['inverts'] else 'not inverting'}"
    if len(found) != 1:
        print(f"FAIL chain {index}: scan_out[{index}] follows scan_in[{index}] at {len(found)} delays, expected {shape}")
        failures += 1
    elif found[0] != (want["length"], want["inverts"]):
        length, inverts = found[0]
        print(f"FAIL chain {index}: {length} flops, {'inverting' if inverts else 'not inverting'}; expected {shape}")
        failures += 1
    else:
        print(f"PASS chain {index}: {shape}")
if failures:
    fail(f"{failures} of {CHAIN_COUNT} chains do not shift as described")
print(f"PASS scan_shift {LEVEL}: every chain shifts as described")
