# Scratch routing session of the routed-database ECO with ECO_ROUTE_HELD = 1 (eco_route.tcl): reads the
# DEF in which every routed net is held as fixed special shapes (eco_hold_def.py), routes the nets
# that are left, and writes the routed DEF for eco_route.tcl to copy their wires from.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [env_var_exists_and_non_empty ADDITIONAL_LEFS] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_HELD_DEF)
# the constraints, so that the global router knows the clock nets (their layers)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
