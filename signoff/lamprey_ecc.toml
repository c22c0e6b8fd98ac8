# Lamprey-ECC top level
include = "signoff/lamprey_ecc.limits.toml"
design = "design.json"

# ck_half and ck_qtr are divided from ck_mem on the block and keep a fixed
# phase to it
related_clocks = [["ck_half", "ck_mem", "ck_qtr"]]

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

# No entry for the shift mode: signoff searches no crossing there, since
# that mode only shifts the chains, and an entry that matches nothing fails

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so only the layout has them"

# Supplies enter at the bumps on M9. VDD bumps stand at x = 12.5 + 50k um and
# VSS bumps at x = 37.5 + 50k um, in rows at y = 35, 85 and 135 um, so the
# top's M9 straps of each net run under those columns. Each bump feeds its
# strap at three points under its 16 um pad.
# The SRAMs draw the specification's fixed powers.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x34 = 1.0
sources.VDD = [
  ["M9", 12.5, 29.0], ["M9", 12.5, 35.0], ["M9", 12.5, 41.0],
  ["M9", 12.5, 79.0], ["M9", 12.5, 85.0], ["M9", 12.5, 91.0],
  ["M9", 12.5, 129.0], ["M9", 12.5, 135.0], ["M9", 12.5, 141.0],
  ["M9", 62.5, 29.0], ["M9", 62.5, 35.0], ["M9", 62.5, 41.0],
  ["M9", 62.5, 79.0], ["M9", 62.5, 85.0], ["M9", 62.5, 91.0],
  ["M9", 62.5, 129.0], ["M9", 62.5, 135.0], ["M9", 62.5, 141.0],
  ["M9", 112.5, 29.0], ["M9", 112.5, 35.0], ["M9", 112.5, 41.0],
  ["M9", 112.5, 79.0], ["M9", 112.5, 85.0], ["M9", 112.5, 91.0],
  ["M9", 112.5, 129.0], ["M9", 112.5, 135.0], ["M9", 112.5, 141.0],
  ["M9", 162.5, 29.0], ["M9", 162.5, 35.0], ["M9", 162.5, 41.0],
  ["M9", 162.5, 79.0], ["M9", 162.5, 85.0], ["M9", 162.5, 91.0],
  ["M9", 162.5, 129.0], ["M9", 162.5, 135.0], ["M9", 162.5, 141.0],
  ["M9", 212.5, 29.0], ["M9", 212.5, 35.0], ["M9", 212.5, 41.0],
  ["M9", 212.5, 79.0], ["M9", 212.5, 85.0], ["M9", 212.5, 91.0],
  ["M9", 212.5, 129.0], ["M9", 212.5, 135.0], ["M9", 212.5, 141.0],
  ["M9", 262.5, 29.0], ["M9", 262.5, 35.0], ["M9", 262.5, 41.0],
  ["M9", 262.5, 79.0], ["M9", 262.5, 85.0], ["M9", 262.5, 91.0],
  ["M9", 262.5, 129.0], ["M9", 262.5, 135.0], ["M9", 262.5, 141.0],
  ["M9", 312.5, 29.0], ["M9", 312.5, 35.0], ["M9", 312.5, 41.0],
  ["M9", 312.5, 79.0], ["M9", 312.5, 85.0], ["M9", 312.5, 91.0],
  ["M9", 312.5, 129.0], ["M9", 312.5, 135.0], ["M9", 312.5, 141.0],
  ["M9", 362.5, 29.0], ["M9", 362.5, 35.0], ["M9", 362.5, 41.0],
  ["M9", 362.5, 79.0], ["M9", 362.5, 85.0], ["M9", 362.5, 91.0],
  ["M9", 362.5, 129.0], ["M9", 362.5, 135.0], ["M9", 362.5, 141.0],
  ["M9", 412.5, 29.0], ["M9", 412.5, 35.0], ["M9", 412.5, 41.0],
  ["M9", 412.5, 79.0], ["M9", 412.5, 85.0], ["M9", 412.5, 91.0],
  ["M9", 412.5, 129.0], ["M9", 412.5, 135.0], ["M9", 412.5, 141.0],
  ["M9", 462.5, 29.0], ["M9", 462.5, 35.0], ["M9", 462.5, 41.0],
  ["M9", 462.5, 79.0], ["M9", 462.5, 85.0], ["M9", 462.5, 91.0],
  ["M9", 462.5, 129.0], ["M9", 462.5, 135.0], ["M9", 462.5, 141.0],
  ["M9", 512.5, 29.0], ["M9", 512.5, 35.0], ["M9", 512.5, 41.0],
  ["M9", 512.5, 79.0], ["M9", 512.5, 85.0], ["M9", 512.5, 91.0],
  ["M9", 512.5, 129.0], ["M9", 512.5, 135.0], ["M9", 512.5, 141.0],
  ["M9", 562.5, 29.0], ["M9", 562.5, 35.0], ["M9", 562.5, 41.0],
  ["M9", 562.5, 79.0], ["M9", 562.5, 85.0], ["M9", 562.5, 91.0],
  ["M9", 562.5, 129.0], ["M9", 562.5, 135.0], ["M9", 562.5, 141.0],
  ["M9", 612.5, 29.0], ["M9", 612.5, 35.0], ["M9", 612.5, 41.0],
  ["M9", 612.5, 79.0], ["M9", 612.5, 85.0], ["M9", 612.5, 91.0],
  ["M9", 612.5, 129.0], ["M9", 612.5, 135.0], ["M9", 612.5, 141.0],
  ["M9", 662.5, 29.0], ["M9", 662.5, 35.0], ["M9", 662.5, 41.0],
  ["M9", 662.5, 79.0], ["M9", 662.5, 85.0], ["M9", 662.5, 91.0],
  ["M9", 662.5, 129.0], ["M9", 662.5, 135.0], ["M9", 662.5, 141.0],
]
sources.VSS = [
  ["M9", 37.5, 29.0], ["M9", 37.5, 35.0], ["M9", 37.5, 41.0],
  ["M9", 37.5, 79.0], ["M9", 37.5, 85.0], ["M9", 37.5, 91.0],
  ["M9", 37.5, 129.0], ["M9", 37.5, 135.0], ["M9", 37.5, 141.0],
  ["M9", 87.5, 29.0], ["M9", 87.5, 35.0], ["M9", 87.5, 41.0],
  ["M9", 87.5, 79.0], ["M9", 87.5, 85.0], ["M9", 87.5, 91.0],
  ["M9", 87.5, 129.0], ["M9", 87.5, 135.0], ["M9", 87.5, 141.0],
  ["M9", 137.5, 29.0], ["M9", 137.5, 35.0], ["M9", 137.5, 41.0],
  ["M9", 137.5, 79.0], ["M9", 137.5, 85.0], ["M9", 137.5, 91.0],
  ["M9", 137.5, 129.0], ["M9", 137.5, 135.0], ["M9", 137.5, 141.0],
  ["M9", 187.5, 29.0], ["M9", 187.5, 35.0], ["M9", 187.5, 41.0],
  ["M9", 187.5, 79.0], ["M9", 187.5, 85.0], ["M9", 187.5, 91.0],
  ["M9", 187.5, 129.0], ["M9", 187.5, 135.0], ["M9", 187.5, 141.0],
  ["M9", 237.5, 29.0], ["M9", 237.5, 35.0], ["M9", 237.5, 41.0],
  ["M9", 237.5, 79.0], ["M9", 237.5, 85.0], ["M9", 237.5, 91.0],
  ["M9", 237.5, 129.0], ["M9", 237.5, 135.0], ["M9", 237.5, 141.0],
  ["M9", 287.5, 29.0], ["M9", 287.5, 35.0], ["M9", 287.5, 41.0],
  ["M9", 287.5, 79.0], ["M9", 287.5, 85.0], ["M9", 287.5, 91.0],
  ["M9", 287.5, 129.0], ["M9", 287.5, 135.0], ["M9", 287.5, 141.0],
  ["M9", 337.5, 29.0], ["M9", 337.5, 35.0], ["M9", 337.5, 41.0],
  ["M9", 337.5, 79.0], ["M9", 337.5, 85.0], ["M9", 337.5, 91.0],
  ["M9", 337.5, 129.0], ["M9", 337.5, 135.0], ["M9", 337.5, 141.0],
  ["M9", 387.5, 29.0], ["M9", 387.5, 35.0], ["M9", 387.5, 41.0],
  ["M9", 387.5, 79.0], ["M9", 387.5, 85.0], ["M9", 387.5, 91.0],
  ["M9", 387.5, 129.0], ["M9", 387.5, 135.0], ["M9", 387.5, 141.0],
  ["M9", 437.5, 29.0], ["M9", 437.5, 35.0], ["M9", 437.5, 41.0],
  ["M9", 437.5, 79.0], ["M9", 437.5, 85.0], ["M9", 437.5, 91.0],
  ["M9", 437.5, 129.0], ["M9", 437.5, 135.0], ["M9", 437.5, 141.0],
  ["M9", 487.5, 29.0], ["M9", 487.5, 35.0], ["M9", 487.5, 41.0],
  ["M9", 487.5, 79.0], ["M9", 487.5, 85.0], ["M9", 487.5, 91.0],
  ["M9", 487.5, 129.0], ["M9", 487.5, 135.0], ["M9", 487.5, 141.0],
  ["M9", 537.5, 29.0], ["M9", 537.5, 35.0], ["M9", 537.5, 41.0],
  ["M9", 537.5, 79.0], ["M9", 537.5, 85.0], ["M9", 537.5, 91.0],
  ["M9", 537.5, 129.0], ["M9", 537.5, 135.0], ["M9", 537.5, 141.0],
  ["M9", 587.5, 29.0], ["M9", 587.5, 35.0], ["M9", 587.5, 41.0],
  ["M9", 587.5, 79.0], ["M9", 587.5, 85.0], ["M9", 587.5, 91.0],
  ["M9", 587.5, 129.0], ["M9", 587.5, 135.0], ["M9", 587.5, 141.0],
  ["M9", 637.5, 29.0], ["M9", 637.5, 35.0], ["M9", 637.5, 41.0],
  ["M9", 637.5, 79.0], ["M9", 637.5, 85.0], ["M9", 637.5, 91.0],
  ["M9", 637.5, 129.0], ["M9", 637.5, 135.0], ["M9", 637.5, 141.0],
  ["M9", 687.5, 29.0], ["M9", 687.5, 35.0], ["M9", 687.5, 41.0],
  ["M9", 687.5, 79.0], ["M9", 687.5, 85.0], ["M9", 687.5, 91.0],
  ["M9", 687.5, 129.0], ["M9", 687.5, 135.0], ["M9", 687.5, 141.0],
]
