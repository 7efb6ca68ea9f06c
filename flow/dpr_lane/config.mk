export DESIGN_NAME = dpr_lane
export DESIGN_NICKNAME = dpr_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
export BLOCK_DIR = $(PROJECT_DIR)/flow/dpr_lane

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/dpr_lane.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/dpr_lane/func.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SYNTH_HIERARCHICAL = 0

# floorplan
# Outline from synthesis: 6,700 um2 of cells with scan flops, about 70 um2 of taps and
# 3,511 um2 of SRAMs give 21,340 um2 of core at 48%, at 1:1.19. The width is a multiple of
# 0.432 um (sites and M5 tracks) and the height of 2.16 um (rows and M4 tracks).
export DIE_AREA = 0 0 135.648 162.0
export CORE_AREA = 1.08 1.08 134.568 160.92
export PRE_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
# One site of padding either side of each cell in detailed placement leaves room for pin access
# on M1 and M2, where r08's detailed routing met most of its markers; at 48% the core has it.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# clock
# From the tree on, repair times both corners, SS for setup and FF for hold, with the SRAM
# views in each, and the stock metrics reports are left out. Placement stays as CI runs it.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = WC BC
export SKIP_REPORT_METRICS = 1
endif
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The tree is built from the clk pin at the middle of the north edge:
#   LVT buffers like the flops, x4f to x8 at the leaves and x12f in the trunk and at the root
#   24 sinks a leaf, about 7 um square at the lane's 0.48 flops per um2, under 20 fF a buffer
#   20 um bounds a leaf's wire where flops thin out beside the SRAMs and in the channels
#   levels balanced, since 165 clock gates hang branches of 10 to 423 registers off the trunk
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20
# Hold is repaired to 6 ps, since flat timing read hold inside a block 4 to 6 ps worse than
# the block alone, and the repair at global route works on estimated wires.
export HOLD_SLACK_MARGIN = 6

# routing
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# The first detailed routing stops after its second pass (-droute_end_iter 1 runs passes 0 and 1). Its
# wires are extracted for the routed-database ECO (eco.tcl) and then replaced, since the ECO routes
# every net afresh to zero markers (ECO_ROUTE_END_ITERATION, asap7.mk). The first pass lays every net
# along its guides and the second mends most local spacing and shorts; the passes after them took 40 of
# the lane's 54 min in r14 and 41 of the top's 58 min in tcu at 12 threads. In r17 the lane's routing
# stage took 35 min (passes of 14.5 and 19.5 min, 3,037 markers left).
export DETAILED_ROUTE_END_ITERATION = 1

# finishing
# Fill goes in after detailed routing, so decap cells, whose M1 shapes the router never saw,
# are left out.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fakeram_.*
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_timing.tcl

# views (views.tcl): VIEW_INPUT_SLEW would give every input of the lane's views a max_transition. It is
# left unset until a routed top has been signed off with it: at 80 ps, the top's global route of t24
# kept the lanes' inputs in range (65 over 80 ps against r17's 1,191), and what its ECO and sign-off make
# of the limit is not yet known (run record R19).
