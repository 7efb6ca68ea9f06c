# the HB delay cells are kept for hold repair (repair.tcl)
set ::port_clock_parasitics global_routing
source $::env(FLOW_COMMON)/repair.tcl
# Layer capacities. r08's global route carried 43% and 46% of the M2 and M3 tracks against 20% and
# 9% on M5 and M6, and its detailed routing spent 2 h 39 min, most of it on M2 end-of-line keep-out
# markers at pin access (7,830 of 21,085 in the first pass). M2 and M3 are held back further, so that
# pin access keeps its tracks, and M5 and M6 take the longer wires.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -signal M2-M6 -clock M4-M6
