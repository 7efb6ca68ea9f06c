# the HB delay cells are kept for hold repair (repair.tcl)
set ::port_clock_parasitics global_routing
source $::env(FLOW_COMMON)/repair.tcl
set_global_routing_layer_adjustment M2-M7 0.25
# Clock wires from M5 up. With M4 allowed, the global router ran the lanes' own clock trunk
# (clknet_feed_*) and the top's strip trunks along the die's north edge on M4, 10 to 17 um off their
# buffers and back (114 um for an 80 um stage), and the pair buffer's net to lanes 2 and 3 on M2 and
# M3: the lanes' registers came out 56 ps (SS) and 77 ps (FF) behind the top's on the routed wires of
# r12, where the tree stage had balanced them within 22 ps on M5's resistance.
set_routing_layers -signal M2-M7 -clock M5-M7
