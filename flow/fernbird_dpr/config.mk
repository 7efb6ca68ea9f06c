export DESIGN_NAME = fernbird_dpr
export DESIGN_NICKNAME = fernbird_dpr
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
export BLOCK_DIR = $(PROJECT_DIR)/flow/fernbird_dpr

# synthesis
# The lane is a hardened block, read as its abstract and kept out of synthesis.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/fernbird_dpr.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/fernbird_dpr/func.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/dpr_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/dpr_lane_$(CORNER).lib
export SYNTH_HIERARCHICAL = 0
# keeps each unit's reset register of its own (synth_keep.tcl)
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_keep.tcl
export SCAN_EXCLUDE = ^u_tap[.]|^u_reset[.](core|mgmt)_(stage|cross)

# floorplan
# The lane outline (135.648 x 162.0 um) sets the rest: a west column of 74.304 um, four
# lanes at a 146.448 um pitch (10.8 um channels), and strips of 24.064 um above and below.
# Lane origins sit on the sites, the M5 tracks and the M6 tracks.
export DIE_AREA = 0 0 650.376 210.128
export CORE_AREA = 1.08 1.08 649.296 209.048
export LANE_ORIGIN_X = 74.304
export LANE_ORIGIN_Y = 24.064
export LANE_PITCH = 146.448
export PRE_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/post_pdn.tcl
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.55

# clock
# From the tree on, repair times both corners with the SRAM and lane views of each, and the
# stock metrics reports are left out. Placement stays as CI runs it.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = WC BC
export SKIP_REPORT_METRICS = 1
endif
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/dpr_lane_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/dpr_lane_BC.lib
# The tree is built from the clk pin on the west edge, with the lane's settings:
#   LVT buffers like the flops, x4f to x8 at the leaves and x12f in the trunk and at the root
#   24 sinks a leaf, 20 um at most across one
#   levels balanced, since 25 clock gates hang branches of 128 to 162 registers off the trunk
# The lanes' clock pins are held out of it and fed by a trunk of their own along their north
# edges, balanced against the top's registers with the lanes' mean latency from their views
# (clock_pre.tcl, clock_post.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20
# Registers that only capture from inputs aim 18 ps ahead of the mean, inside sign-off's 41.65 ps
# (port_clocks.tcl gives the reason): the inputs took 3,031 of the top's hold cells in tct.
export PORT_CLOCK_INPUT_OFFSET = 18
export BLOCK_LATENCY = $(LANE_VIEWS)/dpr_lane
# mgmt_clk is delayed to the register port's core registers for shift (clock_align.tcl)
export CLOCK_ALIGN_TCL = $(BLOCK_DIR)/clock_align.tcl

# routing
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# Timing repair is left to the clock-tree stage and the routed-database ECO. At global route every
# buffer that repair_design put in rerouted the design through the congestion iterations: in a
# trial on the lane's tree-stage views it crawled for over 8 minutes on one net at 13,000 of 30,114
# nets, and r12's repair stalled at -86.5 ps after 83 minutes.
export SKIP_INCREMENTAL_REPAIR = 1
# Global routing weighs each layer's resistance, so that long nets climb to M6 and M7. At the stock
# setting the nets between the west column and lane 3 ran on M2 to M4 with M7 at 1% of its tracks,
# and the global-route estimate read setup -283.6 ps at SS (TNS -100.7 ns); with it, on the same
# clock-tree database, -132.8 ps (TNS -25.5 ns) with M6 at 31% and M7 at 6%.
export ENABLE_RESISTANCE_AWARE = 1
# the fill stage clears the route stage's variables, so the ECO's routing has its own
export ECO_RESISTANCE_AWARE = 1
# The first detailed routing stops after its second pass (-droute_end_iter 1 runs passes 0 and 1). Its
# wires are extracted for the routed-database ECO (eco.tcl) and then replaced, since the ECO routes
# every net afresh to zero markers (ECO_ROUTE_END_ITERATION, asap7.mk). The first pass lays every net
# along its guides and the second mends most local spacing and shorts; the passes after them took 40 of
# the lane's 54 min in r14 and 41 of the top's 58 min in tcu at 12 threads. In r17 the lane's routing
# stage took 35 min (passes of 14.5 and 19.5 min, 3,037 markers left).
export DETAILED_ROUTE_END_ITERATION = 1

# the top's own edits in the routed-database ECO (asap7.mk, eco_edits.tcl)
export ECO_EDITS_TCL = $(BLOCK_DIR)/eco_edits.tcl
# input-capture registers short of hold take an earlier clock in the ECO (eco.tcl)
export ECO_HOLD_SKEW = 1
export ECO_HOLD_SKEW_WINDOW = 30
# The ECO estimates the nets that it changes from placement instead of reading them from the old
# extraction, takes out hold cells on paths that miss setup where hold allows (hold_shed.tcl), and
# its routing keeps the clock wires on which it balanced the taps (eco.tcl, eco_route.tcl). On r17's
# routed top these gave setup -57.4 ps at sign-off against r17's -122.0 ps (run t18, in the run
# record R18). Taking hold cells out everywhere else too (ECO_SHED_HOLD_ALL) lowered the hold cells'
# share from 12.50 to 11.54% in t21 but left hold at -22.5 ps at FF in the flow's final report
# against t18's -13.0 ps, so it stays off.
export ECO_ESTIMATE_CHANGED = 1
export ECO_SHED_HOLD = 1
export ECO_KEEP_CLOCK_WIRES = 1
# The scan outputs' shift budget in the core clock's frame, for the ECO's setup repair (repair.tcl).
# In t21 the pass read them repaired to within -8.6 ps, and sign-off still read scan_out[3] at
# -277.3 ps in shift, 308 ps of it from the 45 fF wire into its gate and the gate; why the ECO read
# that stage so much faster is not yet found.
export SCAN_OUT_DELAY = -583.5
# M5 straps keep 0.5 um from the lanes' south and north edges (lane_edges.tcl)
export LANE_STRAP_CLEARANCE = 0.5

# finishing
# Fill goes in after detailed routing, so decap cells, whose M1 shapes the router never saw,
# are left out.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export ADDITIONAL_GDS = $(LANE_VIEWS)/dpr_lane.gds
export GDS_ALLOW_EMPTY = fakeram_.*
export PRE_FINAL_REPORT_TCL = $(LAYER_PARASITICS_FILE)
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_timing.tcl
