FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME

# The flow runs one step at a time (-j1) even under a parallel make: its floorplan SDC is written
# beside the floorplan database and has no rule of its own, so a parallel make stops at it.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
LANE_WORK ?= $(CURDIR)/build/dpr_lane
TOP_WORK ?= $(CURDIR)/build/fernbird_dpr
LANE_VIEWS ?= $(LANE_WORK)/views
TOP_VIEWS ?= $(TOP_WORK)/views
export LANE_VIEWS

LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpr_lane/config.mk WORK_HOME=$(LANE_WORK)
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fernbird_dpr/config.mk WORK_HOME=$(TOP_WORK)

LANE_RESULTS = $(LANE_WORK)/results/asap7/dpr_lane/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/fernbird_dpr/base
VIEWS_TCL = $(CURDIR)/flow/common/views.tcl

# Hand-off views of a level, in LANE_VIEWS and TOP_VIEWS:
#   NAME.gds              layout, with the cells' and, at the top, the lanes' layouts merged in
#   NAME.lef              abstract, every layer that the level routes on blocked
#   NAME_WC.lib           timing model at SS (also _TC at TT and _BC at FF), clocks propagated
#   NAME.v                netlist without taps and fill
#   NAME_WC.spef          extracted parasitics read for that corner's model (also _TC and _BC)
#   NAME_WC.latency       the registers' mean clock latency behind each clock pin (also _TC and _BC)
#   NAME.sdc              constraints as the flow wrote them after routing
#   NAME_scan_chains.txt  the level's chain file from stitching
#   NAME_scan_definitions.txt  scan chain definitions traced in the final database
#   fernbird_dpr_chip_scan_definitions.txt  the chip chains through the lanes
# The placed lane's abstract (lane-abstract) writes only the LEF and the models, and gives way
# to the routed views once those are newer than the placement. The GDS is written last and
# stands for the whole set.

.PHONY: lane lane-synth lane-floorplan lane-place lane-timing lane-abstract lane-images
.PHONY: lane-cts lane-route lane-final lane-views
.PHONY: top top-synth top-floorplan top-place top-timing top-images
.PHONY: top-cts top-route top-final top-views
.PHONY: ci-flow ci-check ci-top-synth ci-lane-views

# lane partition
lane: lane-place lane-timing lane-abstract

lane-synth:
	$(LANE) synth
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

lane-timing: lane-place
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing_capture TIMING_MODE=capture
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing_mbist TIMING_MODE=mbist

# one corner a session
lane-abstract: lane-place
	$(MAKE) --no-print-directory $(LANE_VIEWS)/dpr_lane.lef

$(LANE_VIEWS)/dpr_lane.lef: $(LANE_RESULTS)/3_place.odb
	$(LANE) run CORNER=WC VIEWS_STAGE=3_place VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=3_abstract_WC
	$(LANE) run CORNER=BC VIEWS_STAGE=3_place VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=3_abstract_BC
	$(LANE) run CORNER=TC VIEWS_STAGE=3_place VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=3_abstract_TC

# clock tree, routing and finishing
lane-cts: lane-place
	$(LANE) cts

lane-route: lane-cts
	$(LANE) route

lane-final: lane-route
	$(LANE) finish

lane-views: lane-final
	$(MAKE) --no-print-directory $(LANE_VIEWS)/dpr_lane.gds

$(LANE_VIEWS)/dpr_lane.gds: $(LANE_RESULTS)/6_final.gds
	$(LANE) run CORNER=WC VIEWS_STAGE=6_final VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_WC
	$(LANE) run CORNER=BC VIEWS_STAGE=6_final VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_BC
	$(LANE) run CORNER=TC VIEWS_STAGE=6_final VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_TC
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/dpr_lane.v
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_VIEWS)/dpr_lane.sdc
	cp $(LANE_RESULTS)/scan_chains.txt $(LANE_VIEWS)/dpr_lane_scan_chains.txt
	CHAIN_ODB=$(LANE_RESULTS)/6_final.odb CHAIN_FILE=$(LANE_RESULTS)/scan_chains.txt \
	  CHAIN_OUT=$(LANE_VIEWS)/dpr_lane_scan_definitions.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/chain_definitions.tcl
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/dpr_lane.gds

lane-images: lane-place
	QT_QPA_PLATFORM=offscreen $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/images.tcl RUN_LOG_NAME_STEM=3_images

# any step of the underlying flow, to restart from a stage (lane/do-3_3_place_gp,
# lane/clean_place, top/do-floorplan)
lane/%:
	$(LANE) $*

top/%:
	$(TOP) $*

# top level, with the lane as a hardened block
top: top-place top-timing

# The top is synthesized and floorplanned on the routed lane's views, so that its database holds
# the obstructions and pins of the LEF that the lane was signed off with.
top-synth: lane-views
	$(TOP) synth
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count

top-floorplan: top-synth
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place

top-timing: top-place
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing_capture TIMING_MODE=capture
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing_mbist TIMING_MODE=mbist

top-images: top-place
	QT_QPA_PLATFORM=offscreen $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/images.tcl RUN_LOG_NAME_STEM=3_images

top-cts: top-place
	$(TOP) cts

top-route: top-cts
	$(TOP) route

top-final: top-route
	$(TOP) finish

top-views: top-final
	$(MAKE) --no-print-directory $(TOP_VIEWS)/fernbird_dpr.gds

$(TOP_VIEWS)/fernbird_dpr.gds: $(TOP_RESULTS)/6_final.gds
	$(TOP) run CORNER=WC VIEWS_STAGE=6_final VIEWS_DIR=$(TOP_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_WC
	$(TOP) run CORNER=BC VIEWS_STAGE=6_final VIEWS_DIR=$(TOP_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_BC
	$(TOP) run CORNER=TC VIEWS_STAGE=6_final VIEWS_DIR=$(TOP_VIEWS) RUN_SCRIPT=$(VIEWS_TCL) \
	  RUN_LOG_NAME_STEM=6_views_TC
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/fernbird_dpr.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_VIEWS)/fernbird_dpr.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_VIEWS)/fernbird_dpr_scan_chains.txt
	CHAIN_ODB=$(TOP_RESULTS)/6_final.odb CHAIN_FILE=$(TOP_RESULTS)/scan_chains.txt \
	  CHAIN_PARTITIONS=dpr_lane=$(LANE_VIEWS)/dpr_lane_scan_definitions.txt \
	  CHAIN_OUT=$(TOP_VIEWS)/fernbird_dpr_scan_definitions.txt \
	  CHAIN_CHIP_OUT=$(TOP_VIEWS)/fernbird_dpr_chip_scan_definitions.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/chain_definitions.tcl
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/fernbird_dpr.gds

# continuous integration: the lane through global placement with the flow checks, then
# detailed placement and the floorplan and scan targets
# The lane's stages run without the stock metrics reports, which take minutes and which CI
# never reads. The reports write nothing back, so every database is the main flow's, bit for bit.
CI_LANE = $(LANE) SKIP_REPORT_METRICS=1

ci-flow:
	$(CI_LANE) $(LANE_RESULTS)/3_3_place_gp.odb

ci-check: ci-flow
	$(CI_LANE) place
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/targets_check.tcl RUN_LOG_NAME_STEM=3_targets_check \
	  TARGETS_TCL=$(CURDIR)/flow/dpr_lane/targets.tcl TARGETS_ODB=3_place.odb
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_check.tcl RUN_LOG_NAME_STEM=3_scan_check \
	  SCAN_CHECK_ODB=3_place.odb

# The top's netlist for its early sign-off, in a work folder of its own; it goes no further. It
# is built on the lane's views after global placement, so that it need not wait for detailed
# placement. Those views have the placed lane's LEF and timing arcs, only other delays, and the
# early run judges no slack.
CI_WORK = $(CURDIR)/build/ci
CI_LANE_VIEWS = $(CI_WORK)/lane_views
CI_CORNERS = WC BC TC

ci-top-synth: ci-lane-views
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fernbird_dpr/config.mk WORK_HOME=$(CI_WORK)/fernbird_dpr \
	  LANE_VIEWS=$(CI_LANE_VIEWS) synth

# The corners are written side by side, each in a folder of its own, since views.tcl writes its
# SDC beside the database and every corner writes the LEF. The globally placed database stands
# in each folder as the stage 3_place, whose SDC is the floorplan's. TC's LEF is kept, as
# lane-abstract keeps the last one written.
ci-lane-views: ci-flow
	$(MAKE) --no-print-directory --output-sync=target -j$(words $(CI_CORNERS)) \
	  $(CI_CORNERS:%=ci-lane-view-%)
	cp $(CI_LANE_VIEWS)/TC/dpr_lane.lef $(CI_LANE_VIEWS)
	cp $(foreach corner,$(CI_CORNERS),$(CI_LANE_VIEWS)/$(corner)/dpr_lane_$(corner).*) $(CI_LANE_VIEWS)

ci-lane-view-%:
	rm -rf $(CI_LANE_VIEWS)/$*
	mkdir -p $(CI_LANE_VIEWS)/$*
	ln -s $(LANE_RESULTS)/3_3_place_gp.odb $(CI_LANE_VIEWS)/$*/3_place.odb
	ln -s $(LANE_RESULTS)/2_floorplan.sdc $(CI_LANE_VIEWS)/$*/3_place.sdc
	$(LANE) run CORNER=$* VIEWS_STAGE=3_place VIEWS_DIR=$(CI_LANE_VIEWS)/$* \
	  RESULTS_DIR=$(CI_LANE_VIEWS)/$* RUN_SCRIPT=$(VIEWS_TCL) RUN_LOG_NAME_STEM=ci_abstract_$*

# bump feed points for the top's static drop analysis, from its floorplan's grid
.PHONY: bumps checks flat-timing
bumps: top-floorplan
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(CURDIR)/signoff/fernbird_dpr.bumps.toml \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/fernbird_dpr/bumps.tcl

# the project's own target checks on the final databases and both levels' sign-off reports
checks:
	CHECK_THREADS=$(NUM_CORES) scripts/run_checks.sh all

# flat timing across the hierarchy, one corner and one mode a session
flat-timing:
	CHECK_THREADS=$(NUM_CORES) scripts/run_checks.sh flat

# scan chains: the chain check on a stage's database at both levels, the shift simulation
# through every chip chain on the final netlists, and the four-state check after reset
LANE_CHAINS = $(LANE_RESULTS)/scan_chains.txt
SCAN_ODB ?= 3_place.odb
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
XCHECK_LANE ?= $(firstword $(wildcard $(LANE_NETLIST)) $(LANE_RESULTS)/1_2_yosys.v)
XCHECK_TOP ?= $(firstword $(wildcard $(TOP_NETLIST)) $(TOP_RESULTS)/1_2_yosys.v)
.PHONY: scan-check scan-shift xcheck mbist-sim
scan-check:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_check.tcl RUN_LOG_NAME_STEM=3_scan_check \
	  SCAN_CHECK_ODB=$(SCAN_ODB)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_check.tcl RUN_LOG_NAME_STEM=3_scan_check \
	  SCAN_CHECK_ODB=$(SCAN_ODB) SCAN_BLOCK_CHAINS=dpr_lane=$(LANE_CHAINS)

scan-shift:
	python3 scripts/scan_shift.py --lane $(LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
	  --top $(TOP_NETLIST) --top-chains $(TOP_RESULTS)/scan_chains.txt \
	  --work $(CURDIR)/build/scan_shift --threads $(NUM_CORES)

xcheck:
	python3 scripts/xcheck.py --top $(XCHECK_TOP) --lane $(XCHECK_LANE) --work $(CURDIR)/build/xcheck

# both levels from a clean checkout to GDS, then sign-off and the project's own checks; every
# step runs, and the target fails if any of them failed. The lane's sign-off runs beside the top's
# build. After the top's views, three strands run side by side: the top's sign-off with the checks
# that read both sign-off runs (flat timing on their netlists and parasitics, the summed drop), the
# memory-test simulation, and the chain check, the four-state check, the shift simulation and the
# layout checks. Threads: NUM_CORES for the flows, SIGNOFF_CORES for each sign-off run, SIM_CORES
# for each simulation, CHECK_CORES for the checks after the top's sign-off.
SIGNOFF_CORES ?= 4
SIGNOFF_TOP_CORES ?= 6
SIM_CORES ?= 3
CHECK_CORES ?= 6
SIGNOFF_ARGS ?= --record
.PHONY: signoff signoff-lane signoff-top signoff-top-checks signoff-tests
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-lane top-views || status=1; \
	if [ -f $(TOP_VIEWS)/fernbird_dpr.gds ]; then \
	  $(MAKE) --no-print-directory -k -j3 signoff-top-checks mbist-sim signoff-tests \
	    NUM_CORES=$(SIM_CORES) || status=1; \
	else \
	  echo "make signoff: no views of the top, so its sign-off, checks and simulations did not run"; \
	  status=1; \
	fi; \
	exit $$status

signoff-lane: lane-views
	signoff run signoff/dpr_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/dpr_lane

signoff-top: top-views
	signoff run signoff/fernbird_dpr.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_ARGS) --out build/signoff/fernbird_dpr

# the top's sign-off (its views are built by then), then flat timing on both sign-off runs' netlists and parasitics and the drop
signoff-top-checks:
	status=0; \
	signoff run signoff/fernbird_dpr.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_ARGS) \
	  --out build/signoff/fernbird_dpr || status=1; \
	LANE_SIGNOFF=build/signoff/dpr_lane TOP_SIGNOFF=build/signoff/fernbird_dpr CHECKS_OUT=build/checks_flat \
	  CHECK_THREADS=$(CHECK_CORES) scripts/run_checks.sh flat || status=1; \
	CHECKS_OUT=build/checks_ir scripts/run_checks.sh ir || status=1; \
	exit $$status

# the chain check on the final databases, the four-state check, the shift simulation and the
# layout checks
signoff-tests:
	status=0; \
	$(MAKE) --no-print-directory scan-check SCAN_ODB=6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	CHECKS_OUT=build/checks_layout CHECK_THREADS=$(SIM_CORES) scripts/run_checks.sh layout || status=1; \
	exit $$status

# memory test through the test access port on the final netlists of both levels together
mbist-sim:
	python3 scripts/mbist_sim.py --lane $(LANE_NETLIST) --top $(TOP_NETLIST) \
	  --work $(CURDIR)/build/mbist_sim --threads $(NUM_CORES)

# property proofs of the surviving mutants, two sby tasks at a time
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py --work $(CURDIR)/build/mutant_proofs
