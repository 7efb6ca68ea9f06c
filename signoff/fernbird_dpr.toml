include = ["signoff/fernbird_dpr.limits.toml", "signoff/fernbird_dpr.bumps.toml"]
design = "designs/fernbird_dpr.json"

[vars]
results = "build/fernbird_dpr/results/asap7/fernbird_dpr/base"
lane_results = "build/dpr_lane/results/asap7/dpr_lane/base"
lane_views = "build/dpr_lane/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fernbird_dpr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernbird_dpr/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fernbird_dpr/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fernbird_dpr/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "dpr_lane"
lef = "$lane_views/dpr_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/dpr_lane_WC.lib", typical = "$lane_views/dpr_lane_TC.lib", fast = "$lane_views/dpr_lane_BC.lib" }

# scan inputs keep their shift budget outside shift, where the pin gate holds them off
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan segment and where a chain changes clock domain, open while their clock is low so that the next flop takes the bit half a shift period later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the flow after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the two-stage synchronizers of dpr_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly and the tester holds them steady around every shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the test access port directly; a release near a tck edge leaves the controller in Test-Logic-Reset or one state on, as the standard allows"

# register port handshake and cross resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.m_req", "u_regport.c_ack"]
reason = "request and acknowledge toggles of the register port handshake, through dpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.m_we", "u_regport.m_addr", "u_regport.m_wdata"]
reason = "request fields, held by the management half while the request is up and taken by the core half only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.c_rdata"]
reason = "read data, held by the core half until its acknowledge and taken by the management half only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stage", "u_reset.mgmt_stage"]
reason = "each domain's synchronized reset clears the other half's cross-reset stages in dpr_reset at once, so that neither half of the register port takes a request while the other is in reset, and is released through their two flops"

# memory test start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run", "u_mbist.done"]
reason = "run bit from the test access port into the sequencer, and done back, through dpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "fail flags, held once the sequencer is done and captured by the test access port only while the synchronized done is high"

# lane outputs
[[crossing]]
scheme = "static"
from = ["u_lane*.pb_side[13]", "u_lane*.pb_side[14]", "u_lane*.pb_side[15]"]
reason = "sideband bits 15 to 13 are tied to zero inside the lane, so the lane's timing view gives them no clock"
