# Routed-database ECO, run in the fill stage (POST_DENSITY_FILL_TCL) on the routed and filled design
# that the stage has loaded, and written as its result, 6_1_fill.odb. The final report, the GDS and
# the views then follow as usual.
#
#   1. extraction of the routed wires in a session of its own (eco_extract.tcl), read for every corner
#   2. the level's own edits (ECO_EDITS_TCL: eco_edits_physical, then eco_edits_timed, which sees
#      the extracted parasitics), the port registers' clocks (port_clocks.tcl), leaf buffers for
#      slow register clock pins, then slew and capacitance repair, hold cells taken out of paths
#      that miss setup where hold allows (ECO_SHED_HOLD, hold_shed.tcl), setup and hold repair in
#      the flow's mode, and hold repair once more with scan_en free
#   3. legalization, the changed nets unrouted, and the database written as 6_eco_placed.odb
#   4. routing, fill and supply connections in a session of its own (eco_route.tcl), which writes
#      6_1_fill.odb
# The fill stage clears the route stage's variables, so the ECO has its own: ECO_GLOBAL_ROUTE_TCL,
# ECO_FILL_CELLS, ECO_ROUTE_END_ITERATION, ECO_ROUTE_ALL, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps),
# ECO_CHAIN_PITCH (um) and ECO_CLOCK_SLEW (ps); ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, for
# repair_design, unset for none); and, each off unless set to 1, ECO_ESTIMATE_CHANGED
# (the changed nets estimated from placement, below), ECO_SHED_HOLD (hold_shed.tcl) and
# ECO_KEEP_CLOCK_WIRES (eco_route.tcl).
set ::eco_block [ord::get_db_block]
set ::eco_nets [dict create]
utl::info FLW 740 "ECO on [$::eco_block getName]"

proc eco_touch { nets } {
  foreach net $nets {
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::eco_nets [$net getName] $net
    }
  }
}

proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 741 [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Nets whose slew stays over the limit after repair_design, with loads far from their driver, get
# a chain of BUFx4f toward each far load, one every ECO_CHAIN_PITCH um along the driver's x and
# then y. On the top's reset bypass, repair_design found no buffering (RSZ-0075) and left 1.9 ns.
proc eco_chain_slow_nets { } {
  set pitch [ord::microns_to_dbu $::env(ECO_CHAIN_PITCH)]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set sta_pin [sta::find_pin $pin_name]
    if { $sta_pin == "NULL" || $sta_pin == "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        dict set drivers [$net getName] $other
      }
    }
  }
  set inserted 0
  dict for {name driver} $drivers {
    lassign [$driver getAvgXY] found x0 y0
    set net [$driver getNet]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [$load getAvgXY] found x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      for { set step 1 } { $step * $pitch < $length - $pitch / 2 } { incr step } {
        set along [expr {$step * $pitch}]
        set dx [expr {abs($x1 - $x0)}]
        if { $along <= $dx } {
          set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? $along - $dx : $dx - $along)}]
        }
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name chainbuf -net_name chainnet
        incr inserted
      }
    }
  }
  utl::info FLW 745 "chain buffers: $inserted on [dict size $drivers] nets over the slew limit"
}

# Registers' clock pins over ECO_CLOCK_SLEW (ps, at the slow corner) get a BUFx4f of their own at
# the centroid of those on the same net, as a new leaf. Sign-off holds clock pins to 60 ps at TT;
# in the routed lane of r11, three port registers that the port pass had moved onto a trunk net
# read 178.6 ps at TT and 191.7 ps at SS. pin_centroid is port_clocks.tcl's, which the ECO's global
# route script has sourced through repair.tcl.
proc eco_clock_slew { } {
  set limit $::env(ECO_CLOCK_SLEW)
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [get_property $pin slew_max_rise] > $limit } {
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  set inserted 0
  dict for {net_name pins} $groups {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [pin_centroid $pins] \
      -buffer_name clkbuf_slew -net_name clknet_slew
    eco_touch [list [$::eco_block findNet $net_name]]
    incr inserted
  }
  utl::info FLW 746 "clock slew: $inserted leaf buffers for register clock pins over $limit ps"
}

# Registers that capture only from inputs and that repair_timing leaves short of hold take their
# clock from one stage up the tree, up to two stages, while the setup slack at their input stays
# above what the move costs (ECO_HOLD_SKEW = 1). An input's hold counts from a register at the
# mean at the early clock against the capture register at the late clock, with no credit for the
# tree that the two share (port_clocks.tcl), and a delay cell adds more at SS than at FF: at global
# route of tcu, pb_credit[1] into u_egress1.lane_pb_credit read hold -49.0 ps and setup +85.9 ps at
# SS and hold -39.7 ps at FF, so that a delay cell big enough for FF left no setup at SS, and
# repair_timing stopped (RSZ-0064), as in tct (-26.6 ps at FF in sign-off). An earlier clock gives
# hold and takes setup one for one at each corner. The leaf buffer moved past must be a buffer whose
# input net is driven from within 20 um, so that the register stays on a short stub.
proc eco_hold_skew { } {
  if { ![env_var_exists_and_non_empty ECO_HOLD_SKEW] || !$::env(ECO_HOLD_SKEW) } {
    return
  }
  port_clock_pins $::env(PORT_CLOCK)
  set moved 0
  for { set stage 0 } { $stage < 2 } { incr stage } {
    with_output_to_variable text {
      report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3
    }
    set moves {}
    lassign [port_clock_spread $::env(PORT_CLOCK)] mean
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)/D \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> inst_name slack] } {
        continue
      }
      if { ![dict exists $::port_clock_direction $inst_name] ||
           [lsort -unique [dict get $::port_clock_direction $inst_name]] != "forward" } {
        continue
      }
      set inst [$::eco_block findInst $inst_name]
      set clock_iterm [$inst findITerm CLK]
      if { $clock_iterm == "NULL" } {
        continue
      }
      set driver [leaf_driver $clock_iterm]
      if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      set upper_driver [leaf_driver [$driver findITerm A]]
      if { $upper == "NULL" || $upper_driver == "" } {
        continue
      }
      lassign [$clock_iterm getAvgXY] found rx ry
      set far 0
      foreach output [$upper_driver getITerms] {
        if { [$output isOutputSignal] } {
          lassign [$output getAvgXY] found ux uy
          set far [expr {abs($ux - $rx) + abs($uy - $ry) > [ord::microns_to_dbu 20]}]
        }
      }
      if { $far } {
        continue
      }
      # what the move takes: the leaf buffer's delay at the slow corner
      set gain [expr {[get_property [sta::find_pin [$driver getName]/Y] arrival_max_rise] -
                      [get_property [sta::find_pin [$driver getName]/A] arrival_max_rise]}]
      set setup [get_property [sta::find_pin $inst_name/D] slack_max]
      if { $setup - $gain < $::env(ECO_SETUP_MARGIN) } {
        continue
      }
      # and the register stays within ECO_HOLD_SKEW_WINDOW (ps, at SS) ahead of the registers' mean,
      # inside sign-off's window for port registers (41.65 ps at every corner): two stages up put
      # u_egress0.lane_pb_credit 42.4 ps ahead of the mean at TT in tcu (sign-off, mode mbist)
      set arrival [get_property [sta::find_pin $inst_name/CLK] arrival_max_rise]
      if { $arrival - $gain < $mean - $::env(ECO_HOLD_SKEW_WINDOW) } {
        continue
      }
      lappend moves [list $clock_iterm $upper $gain $slack $setup]
    }
    if { [llength $moves] == 0 } {
      break
    }
    foreach move $moves {
      lassign $move clock_iterm upper gain slack setup
      eco_touch [list [$clock_iterm getNet] $upper]
      $clock_iterm disconnect
      $clock_iterm connect $upper
      incr moved
      utl::info FLW 755 [format "hold skew: %s one stage up, %.1f ps earlier at SS, hold %.1f ps, setup %.1f ps" \
        [[$clock_iterm getInst] getName] $gain $slack $setup]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  }
  utl::info FLW 756 "hold skew: $moved register clock pins moved up"
}

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell of their own in front of
# their input pin, where the pin's setup slack at every corner covers the cell's delay. In the lane
# of r14, repair_timing ran 1,640 rounds without a change at tp_data[28] into u_tbuf, whose input
# buffer drives 12 registers: hold -9.8 ps, setup +71 ps on the same pin. Up to three rounds, each
# with the next larger HB cell on the pins still short.
proc eco_hold_leftovers { } {
  set margin $::env(ECO_HOLD_MARGIN)
  set sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  set inserted 0
  foreach cell $sizes {
    # endpoints from the text report: get_property on a path end aborted OpenROAD in the top's
    # second ECO round (tct2)
    set pins {}
    with_output_to_variable text {
      report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3
    }
    foreach line [split $text \n] {
      if { ![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> pin_name] } {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if { $pin == "NULL" || $pin == "" || [get_property $pin slack_max] < 60 } {
        continue
      }
      if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm == "NULL" || $iterm == "" ||
           [$iterm getNet] == "NULL" } {
        continue
      }
      lappend pins $pin
    }
    if { [llength $pins] == 0 } {
      break
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name holdleft -net_name holdleftnet
      eco_touch [list $net]
      incr inserted
    }
    utl::info FLW 753 "hold leftovers: [llength $pins] pins within $margin ps of hold got $cell"
  }
  utl::info FLW 754 "hold leftovers: $inserted delay cells"
}

if { [env_var_exists_and_non_empty ECO_EDITS_TCL] } {
  source $::env(ECO_EDITS_TCL)
}
remove_fillers

# the routed wires, extracted once in a session of its own (eco_extract.tcl) and read for each corner
file delete -force $::env(RESULTS_DIR)/6_eco.spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_COMMON)/eco_extract.tcl \
  >@ stdout 2>@ stderr
# With ECO_ESTIMATE_CHANGED = 1 the nets that the ECO creates or whose pins it changes are estimated
# from placement (the clock nets on M5, as at the tree), and the others keep their extracted wires:
# the placement estimate is made first and the extraction read over it, so that the resizer, which
# estimates again only the nets that it changes, finds the estimate set. Read only from the
# extraction, a new net has no wire at all, and a changed one keeps the wire of its old pins. On the
# routed top of r17, a BUFx4f put 125 um from its load read 0 fF on its output net that way, against
# 57.3 fF estimated, and the path through it 445.8 ps of setup slack against -89.0 ps estimated.
if { [env_var_equals ECO_ESTIMATE_CHANGED 1] } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the stage's
# written SDC names as it was at the clock tree. The SDC is read again on the extracted wires, so
# that the ECO counts from the register that sign-off picks on the routed design: in the lane of
# r14 the written SDC counted from u_csum.pair_weights[7] at 285.4 ps (SS), sign-off from
# u_xbar.g_mux[4].entry[8] at 293.9 ps, and the ECO read tp_data's hold 8.6 ps worse than sign-off.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_report "routed"

# placement before the repair
set before [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Incremental global routing follows the repair's changes, for the estimates of new wires and the
# guides of the changed nets. With ECO_ESTIMATE_CHANGED = 1 there is none: the changed nets are
# estimated from placement, and the routing session routes every net globally afresh
# (ECO_RESISTANCE_AWARE = 1). With both, the resizer read a merged net from the global route that it
# did not yet connect, and the top's ECO stopped at its first buffer removal (t18b, GRT-0703).
source $::env(ECO_GLOBAL_ROUTE_TCL)
set ::eco_incremental [expr {![env_var_equals ECO_ESTIMATE_CHANGED 1]}]
if { !$::eco_incremental && ![env_var_equals ECO_RESISTANCE_AWARE 1] } {
  utl::error FLW 762 "ECO_ESTIMATE_CHANGED = 1 needs ECO_RESISTANCE_AWARE = 1, which routes the changed nets globally"
}
if { $::eco_incremental } {
  global_route -start_incremental
}
if { [llength [info procs eco_edits_physical]] } {
  eco_touch [eco_edits_physical $::eco_block]
}
if { [llength [info procs eco_edits_timed]] } {
  eco_touch [eco_edits_timed $::eco_block]
}
# Port registers of the main clock back within the window of the mean, on the extracted wires, and
# only then the leaf buffers for slow clock pins. A net whose loads change keeps the extracted wires
# of the loads that stay and reads the new ones as pin loads only, so an edit measured after another
# one on the same clock net reads it early. In r13 the port pass ran after the leaf buffer for three
# registers of u_fcf.in_data on a trunk net, read them 55 ps early and put three delay buffers
# behind it: on the routed wires they lay 71.3 ps late at SS. In this order the port pass reads
# every register on its routed clock wires.
set ::port_clock_parasitics extracted
source $::env(FLOW_COMMON)/port_clocks.tcl
align_port_registers $::env(PORT_CLOCK) $::env(PORT_CLOCK_WINDOW)
foreach name $::port_clock_touched {
  eco_touch [list [$::eco_block findNet $name]]
}
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  eco_clock_slew
}

# Slew, capacitance and timing are repaired on the extracted parasitics, which see the routed nets
# as sign-off does. A pass on placement estimates, tried for the nets that repair_design left
# unbuffered (RSZ-0075), read hold 60 to 80 ps worse than extraction and stopped timing repair
# (GRT-0703), so those nets get the buffer chains instead.
# The HB delay cells, freed for hold repair, are held back until then: as wire buffers they left
# 1.17 ns of slew on a 50 fF wire (r10).
# The ECO's routing lays every signal net again, so a net's neighbours, and with them its coupling, are
# not those of the extraction that the repair reads. On the top of t18, of 4,031 nets over 5 fF, the
# tenth with the most growth had 23 to 35% more capacitance at sign-off than in the ECO's extraction,
# and the worst 2 to 3.5 times as much (net12067 into the scan_out[4] gate: 18.4 fF read, 45.6 fF
# signed off, 0.561 ns of slew against 0.32). ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, unset for
# none) have repair_design leave that much room under the limits.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
set design_margins {}
if { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] } {
  lappend design_margins -slew_margin $::env(ECO_SLEW_MARGIN)
}
if { [env_var_exists_and_non_empty ECO_CAP_MARGIN] } {
  lappend design_margins -cap_margin $::env(ECO_CAP_MARGIN)
}
repair_design -verbose {*}$design_margins
eco_chain_slow_nets
repair_design -verbose {*}$design_margins
# hold cells that the clock-tree stage put on paths that now miss setup, where hold allows
# (hold_shed.tcl, ECO_SHED_HOLD = 1)
if { [env_var_equals ECO_SHED_HOLD 1] } {
  source $::env(FLOW_COMMON)/hold_shed.tcl
  eco_touch [shed_hold_cells $::eco_block]
}
# Routing the changed nets again moves slack by a few ps (r14e: dr_rdata[17] from +1.6 ps on the
# repair's estimate to -5.1 ps in the flow's final report), so setup is repaired with a margin of
# ECO_SETUP_MARGIN. A hold margin of 10 ps on the lane of r14e put 354 delay cells in, against 87 at 6.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# the scan outputs, as sign-off times them in shift (repair.tcl, SCAN_OUT_DELAY)
::scan_out_setup [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# the scan enable into the SE pins, as sign-off times it in shift (repair.tcl)
::scan_enable_hold [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose]
eco_hold_skew
eco_hold_leftovers
eco_report "repaired, unextracted new wires"

detailed_placement
check_placement -verbose

# nets of the cells that changed
set changed 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    eco_touch [list [$iterm getNet]]
  }
}
dict for {name net} $::eco_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 742 "ECO: $changed cells new, resized or moved, [dict size $::eco_nets] nets routed again"
if { $::eco_incremental } {
  global_route -end_incremental
}

# A database that needed no change keeps its routing.
if { $changed == 0 && [dict size $::eco_nets] == 0 } {
  utl::info FLW 744 "ECO: nothing to mend, the routing is kept"
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# The nets that changed were unrouted above. Routing follows in a session of its own (eco_route.tcl),
# which writes 6_1_fill.odb.
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_COMMON)/eco_route.tcl \
  >@ stdout 2>@ stderr
if { ![file exists $::env(RESULTS_DIR)/6_1_fill.odb] ||
     [file mtime $::env(RESULTS_DIR)/6_1_fill.odb] < [file mtime $::env(RESULTS_DIR)/6_eco_placed.odb] } {
  utl::error FLW 747 "the ECO's routing session wrote no 6_1_fill.odb"
}
