# Lamprey-ECC top level
include = ["signoff/lamprey_ecc.limits.toml", "flow/lamprey_ecc/bumps.toml"]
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

# Lockup latches join the top's chains to the partitions' chains
[[allow]]
what = "latch"
names = ["lockup_u_channel*.u_lockup.u_latch"]
reason = "one lockup latch in the RTL after each partition's scan_out on every chain, clocked from that partition's ck_mem feed, so that shift keeps its hold across the two levels' clock trees"

# Supplies enter at the bumps on M9. Their feed points (power.sources) come
# from the included bump file, which the grid script writes from the top's
# core and builds its M8 and M9 mesh through.
# The SRAMs draw the specification's fixed powers.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x34 = 1.0
