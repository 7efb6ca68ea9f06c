# The HB delay cells serve hold repair only. The platform bars them with the other *xp* cells,
# and the clock-tree and routing stages free them for hold repair (asap7.mk); as wire buffers in
# repair_design or setup repair they drove long wires at 1.2 ns of slew (r10). Sourced by the
# clock-tree stage (clock_post.tcl) and the global-route stage (the level's global_route.tcl), it
# bars them again, and the flow's timing repair then runs setup first and hold second, with the
# delay cells freed for the hold pass alone.
proc ::hold_delay_cells { } {
  return [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
}

set_dont_use [::hold_delay_cells]

if { [info commands ::stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
}

source $::env(FLOW_COMMON)/port_clocks.tcl

# Before repair, the port registers of the level's main clock go to the mean (port_clocks.tcl);
# the caller has set ::port_clock_parasitics.
proc ::repair_timing_helper { args } {
  if { [info exists ::env(PORT_CLOCK_WINDOW)] && [lsearch -exact $args -hold] < 0 } {
    align_port_registers $::env(PORT_CLOCK) $::env(PORT_CLOCK_WINDOW)
  }
  set cells [::hold_delay_cells]
  if { [lsearch -exact $args -hold] >= 0 } {
    unset_dont_use $cells
    ::stock_repair_timing_helper {*}$args
    set_dont_use $cells
  } elseif { [lsearch -exact $args -setup] >= 0 } {
    ::stock_repair_timing_helper {*}$args
  } else {
    ::stock_repair_timing_helper -setup {*}$args
    unset_dont_use $cells
    ::stock_repair_timing_helper -hold {*}$args
    set_dont_use $cells
  }
}
