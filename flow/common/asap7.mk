export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export PLATFORM_DIR_ASAP7 = $(FLOW_HOME)/platforms/asap7
export LANE_VIEWS ?= $(PROJECT_DIR)/build/dpr_lane/views

# macros
export SRAM_LEFS = $(PLATFORM_DIR_ASAP7)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR_ASAP7)/lef/fakeram_256x64.lef
export SRAM_LIBS = $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram_256x64.lib

# synthesis
# The slow corner is used from synthesis on, since timing is closed at SS.
# The stock adder map (FAx1, HAxp5) and single-Vt mapping were too slow for 833 ps.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export TIE_SEPARATION = 5

# DFFHQx4 has no scan twin, so it is held out and every flop maps to DFFHQNx*.
# ICG stays usable because the RTL clock gates instantiate ICGx1.
# The platform assigns the list after this file is read, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# From the clock tree on, hold repair may use the HB delay cells, which the platform's *xp*
# pattern bars with the small gates. One delay cell then stands for a string of buffers on each
# of the thousands of short scan hops, which need 10 to 30 ps at FF.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
override DONT_USE_CELLS = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  *xp2_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
  SDF* DFFHQx4*
endif

# floorplan
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_SWAP_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/post_pdn.tcl
export CHECKS_TCL = $(FLOW_COMMON)/checks.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLOW_COMMON)/pre_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl

# clock
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/clock_post.tcl
export HOLD_SLACK_MARGIN = 6
# port registers of clk are brought within 20 ps of the registers' mean before timing repair at
# the clock-tree stage and at global route (port_clocks.tcl); sign-off allows 41.65 ps
export PORT_CLOCK = clk
export PORT_CLOCK_WINDOW = 20
export PORT_CLOCK_HELD = scan_en test_mode

# routed-database ECO, in the fill stage (flow/common/eco.tcl): repair on the extracted wires, leaf
# buffers for slow clock pins, the port registers' clocks and scan_en's hold, then routing again
export POST_DENSITY_FILL_TCL = $(FLOW_COMMON)/eco.tcl
export ECO_GLOBAL_ROUTE_TCL = $(PRE_GLOBAL_ROUTE_TCL)
export ECO_FILL_CELLS = $(FILL_CELLS)
# The ECO's routing reaches zero markers at its fifth to seventh pass (lane r14e, top tcu); past the
# eighth a run is taken as not converging and is finished with its markers for the record.
export ECO_ROUTE_END_ITERATION = 8
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 6
# The ECO routes every signal net afresh along the guides (ECO_ROUTE_ALL = 1, eco_route.tcl); a level
# can keep its clock wires (ECO_KEEP_CLOCK_WIRES = 1). Routed beside all the kept wires instead
# (ECO_ROUTE_ALL = 0), the lane of r13 reached zero markers in 2 h 9 min at 10 threads, and its setup
# at sign-off came within 4 ps of the ECO's own figure, where routing every net afresh (r12) took
# 2 h 29 min at 8 and lost 38 ps. With the kept wires held as fixed shapes instead (ECO_ROUTE_HELD = 1), the lane's ECO of r14
# kept 1,277 M1 and 880 M2 spacing markers through its second pass, with the clock nets and the
# changed cells' nets left regular, and did not converge, so the kept wires stay regular.
export ECO_ROUTE_HELD = 0
export ECO_ROUTE_ALL = 1
# Far loads of nets still over the slew limit get a buffer every 50 um (the top's reset bypass).
export ECO_CHAIN_PITCH = 50
# register clock pins over 60 ps at SS get a leaf buffer (sign-off: 60 ps at TT)
export ECO_CLOCK_SLEW = 60
