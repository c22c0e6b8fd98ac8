# Lamprey-ECC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the partition's estimate of 26,000 cells, as a ceiling
cells = 52000

# Static IR drop: 0.75% of the 3% block budget belongs to the partition
[limits]
ir_drop_pct = 0.75

# Partitions route and carry supply on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Scan shift clock on every clock pin
[[timing.clock]]
name = "ck_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Outline at the RTL freeze: the partition's frozen cell area at 52%
# starting utilization, 108.0 x 154.5 um for the 4.5:1 strip, with an
# allowance for snapping to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 16750
