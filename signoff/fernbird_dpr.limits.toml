kind = "block"
kit = "asap7"

# 16,000 own instances planned, twice that as the ceiling
cells = 32000

[limits]
# 3% per rail at 1.25 times the workload's power, shared with the lane partition (0.4%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# the template banks; the lanes count with their own runs' power
macro_mw.fakeram_256x128 = 5.0

# core clock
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

# management clock
[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# test access port clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# header vectors and their ready
[[timing.port]]
name = "hv_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# original headers
[[timing.port]]
name = "oh_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# packet-buffer data out and credit in
[[timing.port]]
name = "pb_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# register port, management clock
[[timing.port]]
name = "reg_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# test access port
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan pins, timed in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained four-lane workload: one header every four cycles per lane
[[goal]]
figure = "bench_header_interval_cycles"
max = 4.0

# last header-vector beat in to first header beat out, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 650.376 x 210.128 um, from the lane outline, three 10.8 um channels and the strips
[[goal]]
figure = "die_area_um2"
max = 136663
