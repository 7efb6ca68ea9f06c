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

# The scan outputs are timed only in shift, where their budget (4,000 ps of a 10,000 ps period)
# counts from a lane's falling edge, which leaves 1,000 ps from the launch; the flow times the main
# mode, where scan_en holds the gate in front of each scan output and no path reaches it, so the top
# of r17 met them nowhere and missed scan_out[3] by 230.7 ps at SS in shift. This pass opens those
# gates alone, by case analysis on the gate input that scan_en drives, and gives the scan outputs an
# output delay in the core clock's frame that leaves a falling-edge launch the same time:
# SCAN_OUT_DELAY ps (at 833 ps, 416.5 - 1,000 = -583.5), so that setup repair reaches them; a
# rising-edge launch then has 1,416.5 ps, against 6,000 in shift. Letting scan_en free instead timed
# its whole tree and the scan inputs at the core period (t20a: -4,115.6 ps at a chain's first SI
# pin). The gates stay open and the outputs keep the delay, with a minimum of 0, for the rest of the
# session.
# the instance that drives a net, or ""
proc ::driver_of_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::scan_out_setup { command } {
  if { ![info exists ::env(SCAN_OUT_DELAY)] } {
    return
  }
  set outputs [get_ports -quiet scan_out*]
  if { [get_ports -quiet scan_en] == "" || $outputs == "" } {
    return
  }
  if { [info commands ::at_mean_arrival] == "" } {
    source /opt/signoff/sdc.tcl
  }
  set opened 0
  set block [ord::get_db_block]
  foreach output $outputs {
    # the output's driver, back through buffers, is the gate
    set net [[$block findBTerm [get_full_name $output]] getNet]
    set gate ""
    while { $net != "NULL" && $gate == "" } {
      set driver [::driver_of_net $net]
      if { $driver == "" } {
        break
      }
      if { [string match "BUF*" [[$driver getMaster] getName]] } {
        set net [[$driver findITerm A] getNet]
      } else {
        set gate $driver
      }
    }
    if { $gate == "" } {
      continue
    }
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      # back through buffers and inverters to the scan_en port: the input's value with scan_en high
      set source [$iterm getNet]
      set value 1
      while { $source != "NULL" } {
        if { [lsearch -exact [lmap bterm [$source getBTerms] { $bterm getName }] scan_en] >= 0 } {
          set_case_analysis $value [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
          incr opened
          break
        }
        set driver [::driver_of_net $source]
        if { $driver == "" } {
          break
        }
        set master [[$driver getMaster] getName]
        if { [string match "INV*" $master] } {
          set value [expr {1 - $value}]
        } elseif { ![string match "BUF*" $master] } {
          break
        }
        set source [[$driver findITerm A] getNet]
      }
    }
  }
  set outside [at_mean_arrival $::env(PORT_CLOCK)]
  set_output_delay {*}$outside -max $::env(SCAN_OUT_DELAY) $outputs
  set_output_delay {*}$outside -min 0 $outputs
  utl::info FLW 431 "setup repair with $opened scan output gates open and the scan outputs at $::env(SCAN_OUT_DELAY) ps"
  {*}$command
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
