# Lamprey-ECC channel partition
include = "signoff/lamprey_channel.limits.toml"
design = "designs/lamprey_channel.json"

# ck_half is divided from ck_mem at the top and keeps a fixed phase to it
related_clocks = [["ck_half", "ck_mem"]]

[files]
synth = "build/lamprey_channel/orfs/results/asap7/lamprey_channel/base/1_2_yosys.v"
odb = "build/lamprey_channel/final.odb"
gds = "build/lamprey_channel/final.gds"

# The partition is tested where it stands, in the top's bench, which needs the top's SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lamprey_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamprey_channel.shift.sdc"]

# The partition's own bench at its pins, with the top's clock root, reset synchronizers, configuration registers and
# patrol scheduler in front of it. It runs the pending-write SRAM at the top's latency of three ck_mem cycles and at
# the other parities that the interface specification allows, with ck_half from the bench early and late against
# ck_mem, and once from a random start.
[[extra_bench]]
top = "lamprey_channel_tb"
files = [
  "rtl/top/clock_mux.sv",
  "rtl/top/clock_delay.sv",
  "rtl/top/clock_root.sv",
  "rtl/top/reset_sync.sv",
  "rtl/top/cfg_regs.sv",
  "rtl/top/scrub_sched.sv",
  "tb/lamprey_ref_pkg.sv",
  "tb/lamprey_tb_pkg.sv",
  "tb/lamprey_phy_model.sv",
  "tb/lamprey_mc_model.sv",
  "tb/lamprey_phase_check.sv",
  "tb/lamprey_channel_tb.sv",
]
plusargs = [
  "+test=pins +pw_latency=3",
  "+test=pins +pw_latency=2",
  "+test=pins +pw_latency=4 +skew_ps=-200",
  "+test=pins +pw_latency=3 +skew_ps=200",
  "+test=pins +pw_latency=3 +verilator+rand+reset+2 +verilator+seed+7",
]

# The top's reset runs again from random register and memory contents, as Verilator's reset randomization sets
# them before the power-up reset
[[extra_bench]]
top = "lamprey_tb"
files = [
  "rtl/top/cfg_regs.sv",
  "rtl/top/clock_delay.sv",
  "rtl/top/clock_mux.sv",
  "rtl/top/clock_root.sv",
  "rtl/top/lamprey_ecc.sv",
  "rtl/top/lockup_latch.sv",
  "rtl/top/park_store.sv",
  "rtl/top/pw_store.sv",
  "rtl/top/ras_collect.sv",
  "rtl/top/ras_fifo.sv",
  "rtl/top/ras_framer.sv",
  "rtl/top/ras_out.sv",
  "rtl/top/ras_port.sv",
  "rtl/top/reset_bridge.sv",
  "rtl/top/reset_sync.sv",
  "rtl/top/scrub_sched.sv",
  "rtl/top/sram_park_check_256x34.sv",
  "rtl/top/sram_park_data_256x128.sv",
  "rtl/top/sram_pw_64x256.sv",
  "tb/lamprey_ref_pkg.sv",
  "tb/lamprey_tb_pkg.sv",
  "tb/lamprey_phy_model.sv",
  "tb/lamprey_mc_model.sv",
  "tb/lamprey_ras_model.sv",
  "tb/lamprey_tb.sv",
]
plusargs = [
  "+test=reset_mem +verilator+rand+reset+2 +verilator+seed+11",
  "+test=reset_half +verilator+rand+reset+2 +verilator+seed+12",
  "+test=reset_qtr +verilator+rand+reset+2 +verilator+seed+13",
  "+test=reset_all +verilator+rand+reset+2 +verilator+seed+14",
]

# Port budgets, derived from the top's as the Lamprey-ECC design plan sets out under Port budgets
[[timing.port]]
name = "phy_rd_*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "phy_wr_*"
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "phy_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Center-side ports, resets, flags and scan: the partition keeps 200 ps of
# ck_mem and 400 ps of ck_half
[[timing.port]]
name = "pw_req_*"
modes = ["func"]
output_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The pending-write read data, from the read-data register at the top's
# SRAM, as the plan derives it
[[timing.port]]
name = "pw_rd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "park_*"
modes = ["func"]
output_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ras_ev_*"
modes = ["func"]
output_ns = [0.0, 1.216]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scrub_*"
modes = ["func"]
input_ns = [0.0, 1.216]
output_ns = [0.0, 1.216]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.216]
output_ns = [0.0, 1.216]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_mem_n"
modes = ["func"]
input_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mem_in_reset"
modes = ["func"]
input_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "half_phase"
modes = ["func"]
input_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_half_n"
modes = ["func"]
input_ns = [0.0, 1.216]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "half_in_reset"
modes = ["func"]
input_ns = [0.0, 1.216]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# A scan output ends at the top's lockup latch beside the pin
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ck_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift mode: the tester's 3000 ps at the top plus 1000 ps for the top's chain wiring
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so only the layout has them"

# With 16 pending-write entries the partition uses 32 of the SRAM's 64 rows
[[allow]]
what = "constant_output"
names = ["pw_req_addr[5]"]
reason = "PENDING_ENTRIES = 16 stores 8 stripes in SRAM rows 0 to 31, so the top row address bit is always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top switches the partition's clocks for test, so no partition logic reads test_mode; the port stays as the interface specification gives it"
