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

# The flow times the main mode, where scan_en is held low, so the scan enable's own hold into the
# scan flops' SE pins, which sign-off times in shift, got no repair (the lane of r11: -11.5 ps at FF in
# shift). After each hold pass, scan_en (SCAN_ENABLE_PORT, scan_en by default) is let free for one more hold pass with its
# shift budget's minimum, 0 ps after the registers' mean, and a maximum of 0 ps so that its setup
# stays clear at the core period; then it is held low again.
proc ::scan_enable_hold { command } {
  set name scan_en
  if { [info exists ::env(SCAN_ENABLE_PORT)] } {
    set name $::env(SCAN_ENABLE_PORT)
  }
  set port [get_ports -quiet $name]
  if { $port == "" } {
    return
  }
  if { [info commands ::at_mean_arrival] == "" } {
    # the stage's written SDC no longer sources it
    source /opt/signoff/sdc.tcl
  }
  unset_case_analysis $port
  set outside [at_mean_arrival $::env(PORT_CLOCK)]
  set_input_delay {*}$outside -min 0 $port
  set_input_delay {*}$outside -max 0 $port
  utl::info FLW 430 "hold repair with $name free"
  {*}$command
  set_case_analysis 0 $port
}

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
    ::scan_enable_hold [list ::stock_repair_timing_helper {*}$args]
    set_dont_use $cells
  } elseif { [lsearch -exact $args -setup] >= 0 } {
    ::stock_repair_timing_helper {*}$args
  } else {
    ::stock_repair_timing_helper -setup {*}$args
    unset_dont_use $cells
    ::stock_repair_timing_helper -hold {*}$args
    ::scan_enable_hold [list ::stock_repair_timing_helper -hold {*}$args]
    set_dont_use $cells
  }
}
