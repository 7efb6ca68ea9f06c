# the HB delay cells are kept for hold repair (repair.tcl)
set ::port_clock_parasitics global_routing
source $::env(FLOW_COMMON)/repair.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
