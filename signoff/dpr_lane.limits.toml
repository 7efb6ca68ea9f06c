kind = "block"
kit = "asap7"

# 25,000 placed instances planned, twice that as the ceiling
cells = 50000

[limits]
# the lane's share of the 3% per rail at 1.25 times the workload's power (the top has 2.0%)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# core clock, the lane's only clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: 135.648 x 162.0 um, the placed lane at 48% utilization and 1:1.19
[[goal]]
figure = "die_area_um2"
max = 21976
