# Lamprey-ECC top level
include = "signoff/lamprey_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/lamprey_ecc/orfs/results/asap7/lamprey_ecc/base/1_2_yosys.v"
odb = "build/lamprey_ecc/final.odb"
gds = "build/lamprey_ecc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamprey_ecc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamprey_ecc.shift.sdc"]

# SRAMs from the kit, and the hardened channel partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "lamprey_channel"
lef = "build/lamprey_channel/lamprey_channel.lef"
gds = "build/lamprey_channel/final.gds"
lib = { slow = "build/lamprey_channel/lamprey_channel_slow.lib", typical = "build/lamprey_channel/lamprey_channel_typical.lib", fast = "build/lamprey_channel/lamprey_channel_fast.lib" }

# Ports that the specification's limits leave to the implementation
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ck_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift mode: 3000 ps for the tester on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The asynchronous resets enter two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_mem_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by sync_2ff in reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n", "rst_half_n", "rst_qtr_n"]
modes = ["shift"]
reason = "the same synchronizers, whose outputs test_mode holds inactive in shift"

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so only the layout has them"

# Supplies enter at the bumps on M9. VDD bumps stand at x = 12.5 + 50k um and
# VSS bumps at x = 37.5 + 50k um, in rows at y = 20, 70 and 120 um, so the
# top's M9 straps of each net run under those columns. Each bump feeds its
# strap at three points under its 16 um pad.
# The SRAMs draw the specification's fixed powers.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x34 = 1.0
sources.VDD = [
  ["M9", 12.5, 14.0], ["M9", 12.5, 20.0], ["M9", 12.5, 26.0],
  ["M9", 12.5, 64.0], ["M9", 12.5, 70.0], ["M9", 12.5, 76.0],
  ["M9", 12.5, 114.0], ["M9", 12.5, 120.0], ["M9", 12.5, 126.0],
  ["M9", 62.5, 14.0], ["M9", 62.5, 20.0], ["M9", 62.5, 26.0],
  ["M9", 62.5, 64.0], ["M9", 62.5, 70.0], ["M9", 62.5, 76.0],
  ["M9", 62.5, 114.0], ["M9", 62.5, 120.0], ["M9", 62.5, 126.0],
  ["M9", 112.5, 14.0], ["M9", 112.5, 20.0], ["M9", 112.5, 26.0],
  ["M9", 112.5, 64.0], ["M9", 112.5, 70.0], ["M9", 112.5, 76.0],
  ["M9", 112.5, 114.0], ["M9", 112.5, 120.0], ["M9", 112.5, 126.0],
  ["M9", 162.5, 14.0], ["M9", 162.5, 20.0], ["M9", 162.5, 26.0],
  ["M9", 162.5, 64.0], ["M9", 162.5, 70.0], ["M9", 162.5, 76.0],
  ["M9", 162.5, 114.0], ["M9", 162.5, 120.0], ["M9", 162.5, 126.0],
  ["M9", 212.5, 14.0], ["M9", 212.5, 20.0], ["M9", 212.5, 26.0],
  ["M9", 212.5, 64.0], ["M9", 212.5, 70.0], ["M9", 212.5, 76.0],
  ["M9", 212.5, 114.0], ["M9", 212.5, 120.0], ["M9", 212.5, 126.0],
  ["M9", 262.5, 14.0], ["M9", 262.5, 20.0], ["M9", 262.5, 26.0],
  ["M9", 262.5, 64.0], ["M9", 262.5, 70.0], ["M9", 262.5, 76.0],
  ["M9", 262.5, 114.0], ["M9", 262.5, 120.0], ["M9", 262.5, 126.0],
  ["M9", 312.5, 14.0], ["M9", 312.5, 20.0], ["M9", 312.5, 26.0],
  ["M9", 312.5, 64.0], ["M9", 312.5, 70.0], ["M9", 312.5, 76.0],
  ["M9", 312.5, 114.0], ["M9", 312.5, 120.0], ["M9", 312.5, 126.0],
  ["M9", 362.5, 14.0], ["M9", 362.5, 20.0], ["M9", 362.5, 26.0],
  ["M9", 362.5, 64.0], ["M9", 362.5, 70.0], ["M9", 362.5, 76.0],
  ["M9", 362.5, 114.0], ["M9", 362.5, 120.0], ["M9", 362.5, 126.0],
  ["M9", 412.5, 14.0], ["M9", 412.5, 20.0], ["M9", 412.5, 26.0],
  ["M9", 412.5, 64.0], ["M9", 412.5, 70.0], ["M9", 412.5, 76.0],
  ["M9", 412.5, 114.0], ["M9", 412.5, 120.0], ["M9", 412.5, 126.0],
  ["M9", 462.5, 14.0], ["M9", 462.5, 20.0], ["M9", 462.5, 26.0],
  ["M9", 462.5, 64.0], ["M9", 462.5, 70.0], ["M9", 462.5, 76.0],
  ["M9", 462.5, 114.0], ["M9", 462.5, 120.0], ["M9", 462.5, 126.0],
  ["M9", 512.5, 14.0], ["M9", 512.5, 20.0], ["M9", 512.5, 26.0],
  ["M9", 512.5, 64.0], ["M9", 512.5, 70.0], ["M9", 512.5, 76.0],
  ["M9", 512.5, 114.0], ["M9", 512.5, 120.0], ["M9", 512.5, 126.0],
  ["M9", 562.5, 14.0], ["M9", 562.5, 20.0], ["M9", 562.5, 26.0],
  ["M9", 562.5, 64.0], ["M9", 562.5, 70.0], ["M9", 562.5, 76.0],
  ["M9", 562.5, 114.0], ["M9", 562.5, 120.0], ["M9", 562.5, 126.0],
  ["M9", 612.5, 14.0], ["M9", 612.5, 20.0], ["M9", 612.5, 26.0],
  ["M9", 612.5, 64.0], ["M9", 612.5, 70.0], ["M9", 612.5, 76.0],
  ["M9", 612.5, 114.0], ["M9", 612.5, 120.0], ["M9", 612.5, 126.0],
]
sources.VSS = [
  ["M9", 37.5, 14.0], ["M9", 37.5, 20.0], ["M9", 37.5, 26.0],
  ["M9", 37.5, 64.0], ["M9", 37.5, 70.0], ["M9", 37.5, 76.0],
  ["M9", 37.5, 114.0], ["M9", 37.5, 120.0], ["M9", 37.5, 126.0],
  ["M9", 87.5, 14.0], ["M9", 87.5, 20.0], ["M9", 87.5, 26.0],
  ["M9", 87.5, 64.0], ["M9", 87.5, 70.0], ["M9", 87.5, 76.0],
  ["M9", 87.5, 114.0], ["M9", 87.5, 120.0], ["M9", 87.5, 126.0],
  ["M9", 137.5, 14.0], ["M9", 137.5, 20.0], ["M9", 137.5, 26.0],
  ["M9", 137.5, 64.0], ["M9", 137.5, 70.0], ["M9", 137.5, 76.0],
  ["M9", 137.5, 114.0], ["M9", 137.5, 120.0], ["M9", 137.5, 126.0],
  ["M9", 187.5, 14.0], ["M9", 187.5, 20.0], ["M9", 187.5, 26.0],
  ["M9", 187.5, 64.0], ["M9", 187.5, 70.0], ["M9", 187.5, 76.0],
  ["M9", 187.5, 114.0], ["M9", 187.5, 120.0], ["M9", 187.5, 126.0],
  ["M9", 237.5, 14.0], ["M9", 237.5, 20.0], ["M9", 237.5, 26.0],
  ["M9", 237.5, 64.0], ["M9", 237.5, 70.0], ["M9", 237.5, 76.0],
  ["M9", 237.5, 114.0], ["M9", 237.5, 120.0], ["M9", 237.5, 126.0],
  ["M9", 287.5, 14.0], ["M9", 287.5, 20.0], ["M9", 287.5, 26.0],
  ["M9", 287.5, 64.0], ["M9", 287.5, 70.0], ["M9", 287.5, 76.0],
  ["M9", 287.5, 114.0], ["M9", 287.5, 120.0], ["M9", 287.5, 126.0],
  ["M9", 337.5, 14.0], ["M9", 337.5, 20.0], ["M9", 337.5, 26.0],
  ["M9", 337.5, 64.0], ["M9", 337.5, 70.0], ["M9", 337.5, 76.0],
  ["M9", 337.5, 114.0], ["M9", 337.5, 120.0], ["M9", 337.5, 126.0],
  ["M9", 387.5, 14.0], ["M9", 387.5, 20.0], ["M9", 387.5, 26.0],
  ["M9", 387.5, 64.0], ["M9", 387.5, 70.0], ["M9", 387.5, 76.0],
  ["M9", 387.5, 114.0], ["M9", 387.5, 120.0], ["M9", 387.5, 126.0],
  ["M9", 437.5, 14.0], ["M9", 437.5, 20.0], ["M9", 437.5, 26.0],
  ["M9", 437.5, 64.0], ["M9", 437.5, 70.0], ["M9", 437.5, 76.0],
  ["M9", 437.5, 114.0], ["M9", 437.5, 120.0], ["M9", 437.5, 126.0],
  ["M9", 487.5, 14.0], ["M9", 487.5, 20.0], ["M9", 487.5, 26.0],
  ["M9", 487.5, 64.0], ["M9", 487.5, 70.0], ["M9", 487.5, 76.0],
  ["M9", 487.5, 114.0], ["M9", 487.5, 120.0], ["M9", 487.5, 126.0],
  ["M9", 537.5, 14.0], ["M9", 537.5, 20.0], ["M9", 537.5, 26.0],
  ["M9", 537.5, 64.0], ["M9", 537.5, 70.0], ["M9", 537.5, 76.0],
  ["M9", 537.5, 114.0], ["M9", 537.5, 120.0], ["M9", 537.5, 126.0],
  ["M9", 587.5, 14.0], ["M9", 587.5, 20.0], ["M9", 587.5, 26.0],
  ["M9", 587.5, 64.0], ["M9", 587.5, 70.0], ["M9", 587.5, 76.0],
  ["M9", 587.5, 114.0], ["M9", 587.5, 120.0], ["M9", 587.5, 126.0],
]
