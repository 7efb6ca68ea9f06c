include = "signoff/dpr_lane.limits.toml"
design = "designs/dpr_lane.json"

[vars]
results = "build/dpr_lane/results/asap7/dpr_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpr_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpr_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpr_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dpr_lane/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# port budgets, as the share of the core period spent at the top; an input's hold budget (the
# first figure) is split with the top where the top's least arrival at FF allows it (the lane's
# constraints, section on hold budgets, give the figures and their causes)
[[timing.port]]
name = "rst"
input_pct = [12.5, 18]

[[timing.port]]
name = ["hv_*", "oh_*"]
input_pct = [2.5, 18]
output_pct = [0, 36]

[[timing.port]]
name = "tp_data"
input_pct = [5, 74]

[[timing.port]]
name = ["tp_beat", "tp_valid"]
input_pct = [1.5, 50]

[[timing.port]]
name = "tp_release"
output_pct = [0, 36]

[[timing.port]]
name = "pb_*"
input_pct = [0, 18]
output_pct = [0, 36]

[[timing.port]]
name = ["dr_*", "bist_*"]
input_pct = [0, 54]
output_pct = [0, 54]

[[timing.port]]
name = "scan_*"
input_pct = [30, 72]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan segment and where a chain changes clock domain, open while their clock is low so that the next flop takes the bit half a shift period later"

[[allow]]
what = "unread_input"
names = ["hv_meta[0]", "hv_meta[1]", "hv_meta[2]", "hv_meta[3]", "hv_meta[4]", "hv_meta[5]", "hv_meta[6]", "hv_meta[7]", "hv_meta[17]", "hv_meta[18]", "hv_meta[19]", "hv_meta[20]", "hv_meta[21]", "hv_meta[22]", "hv_meta[23]", "hv_meta[24]", "hv_meta[25]", "hv_meta[26]", "hv_meta[27]", "hv_meta[28]", "hv_meta[29]", "hv_meta[30]", "hv_meta[31]"]
reason = "hv_meta bits 7:0 carry the template index, which the top's template store reads, and bits 31:17 are reserved and ignored (Interface, header vector metadata); the lane reads only the chain head in bits 16:8"

[[allow]]
what = "constant_output"
names = ["pb_side[13]", "pb_side[14]", "pb_side[15]"]
reason = "sideband bits 15:13 are zero on every beat (Interface, output beats and sideband)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the flow after synthesis"
