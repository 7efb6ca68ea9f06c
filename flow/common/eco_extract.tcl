# Extraction for the routed-database ECO (eco.tcl), in a session of its own: it reads the routed
# database, extracts its wires and writes 6_eco.spef, which the ECO reads for each corner.
# Extraction in the ECO's own session changes the database that the ECO then writes for routing:
# a probe on the routed lane of r11 that extracted, unrouted 200 nets and routed them read 754,487
# markers at 30% of the first pass, against 815 for the same without the extraction.
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
file delete $::env(DESIGN_NAME).totCap
