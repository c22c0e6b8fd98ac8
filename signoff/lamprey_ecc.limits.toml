# Lamprey-ECC top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the top's own estimate of 12,000 cells, as a ceiling
cells = 24000

# Static IR drop: 2.25% of the 3% block budget belongs to the top
[limits]
ir_drop_pct = 2.25

# Top signals on M1 to M7; M8 and M9 carry the power mesh
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "ck_mem"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ck_half"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "ck_qtr"
modes = ["func"]
period_ns = 3.332
uncertainty_ns = [0.008, 0.100]

# Scan shift clock, replacing all three at the root
[[timing.clock]]
name = "ck_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# PHY data on ck_mem
[[timing.port]]
name = "phy*_rd_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "phy*_wr_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# DRAM command port on ck_half
[[timing.port]]
name = "phy*_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Memory controller ports on ck_half
[[timing.port]]
name = "mc*_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# RAS sideband on ck_qtr, leaving at the west end
[[timing.port]]
name = "ras_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained throughput per channel, Gb/s at 1.2 GHz, from the workload run
[[goal]]
figure = "bench_gbps_per_channel"
min = 307

# Read latency, PHY pins to host pins, ck_mem cycles, without contention
[[goal]]
figure = "bench_read_latency_cycles"
max = 11

# Outline at the RTL freeze: the frozen areas at 52% starting utilization
# in a 4.5:1 strip, 741.2 x 164.7 um, with an allowance for snapping to
# rows and tracks
[[goal]]
figure = "die_area_um2"
max = 122500
