# Routing of the routed-database ECO (eco.tcl), in a session of its own: the ECO writes its repaired
# and legalized database with the changed nets unrouted (6_eco_placed.odb), and this session routes
# it, fills it and writes 6_1_fill.odb.
#
# Every signal net is routed afresh along the guides already in the database (ECO_ROUTE_ALL = 1, as
# asap7.mk sets it: the routed design's guides, and the ECO's incremental global route for the changed
# nets), or only the unrouted nets beside the wires that were kept (ECO_ROUTE_ALL = 0). In the lane of
# r14e the first took 52 min at 12 threads to zero markers, and in r13 the second took 2 h 9 min. Routing beside the kept
# wires read 278,000 to 533,000 markers at 20 to 40% of the first pass in r10, and 739,962 at 30% in
# the lane's ECO of r12, after the ECO had extracted the wires in its own session. A probe on the
# routed lane of r11 that unrouted 200 nets and routed them read 815 markers at 30% without that
# extraction and 754,487 with it (the lane's first routing: 4,165), so the ECO now extracts in a
# session of its own (eco_extract.tcl). Routing everything afresh gives every path new wires, which
# moved the lane's slack by up to 40 ps in r12. With the extraction apart, the lane's ECO of r13 routed
# beside the kept wires from 3,855 markers to zero in seven passes.
#
# With ECO_ROUTE_HELD = 1, the kept wires are held as fixed shapes instead: the database is written
# as DEF, every routed net without a non-default rule becomes a special net with its wires as fixed
# shapes (eco_hold_def.py), a scratch session routes the regular nets that are left
# (eco_route_held.tcl), and their wires are copied back into this database from its DEF. The held
# nets' wires are never touched, and the clock nets with their rule's spacing may move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 5_route.sdc

# the wires of a routed DEF's NETS section, for the named nets, into this database
proc eco_read_wires { def_file names } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set file [open $def_file]
  set section ""
  set entry {}
  set copied 0
  set encoder [odb::dbWireEncoder]
  while { [gets $file line] >= 0 } {
    if { $section == "" } {
      if { [regexp {^VIAS \d+ ;} $line] } {
        set section vias
      } elseif { [regexp {^NETS \d+ ;} $line] } {
        set section nets
      }
      continue
    }
    if { [string match "END *" $line] } {
      set section ""
      continue
    }
    append entry " $line"
    if { ![regexp {;\s*$} $line] } {
      continue
    }
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $entry]]
    set entry {}
    set name [lindex $words 1]
    if { $section == "vias" } {
      # a via that the scratch session made: its shapes, where this database lacks it
      if { [$tech findVia $name] != "NULL" || [$block findVia $name] != "NULL" } {
        continue
      }
      if { [lsearch -exact $words RECT] < 0 || [lsearch -exact $words VIARULE] >= 0 } {
        utl::error FLW 748 "via $name of the ECO's routing is not made of rectangles"
      }
      set via [odb::dbVia_create $block $name]
      for { set i 0 } { $i < [llength $words] } { incr i } {
        if { [lindex $words $i] == "RECT" } {
          lassign [lrange $words [expr {$i + 1}] [expr {$i + 9}]] layer o1 x1 y1 c1 o2 x2 y2 c2
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
      }
      continue
    }
    if { ![dict exists $wanted $name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 749 "net $name of the ECO's routing is not in the database"
    }
    set rule ""
    set index [lsearch -exact $words NONDEFAULTRULE]
    if { $index >= 0 } {
      set rule [$block findNonDefaultRule [lindex $words [expr {$index + 1}]]]
    }
    set start [lsearch -exact $words ROUTED]
    if { $start < 0 } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set last_x ""
    set last_y ""
    for { set i [expr {$start + 1}] } { $i < [llength $words] } { incr i } {
      set word [lindex $words $i]
      if { $word == ";" } {
        break
      }
      if { $word == "NEW" || ($word == "+" && [lindex $words [expr {$i + 1}]] == "ROUTED") } {
        if { $word == "+" } {
          incr i
        }
        continue
      }
      if { $word == "(" } {
        set close [lsearch -exact -start $i $words ")"]
        set values [lrange $words [expr {$i + 1}] [expr {$close - 1}]]
        set x [expr {[lindex $values 0] == "*" ? $last_x : [lindex $values 0]}]
        set y [expr {[lindex $values 1] == "*" ? $last_y : [lindex $values 1]}]
        if { [llength $values] == 3 } {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set last_x $x
        set last_y $y
        set i $close
        continue
      }
      if { $word == "RECT" } {
        $encoder addRect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
        continue
      }
      set layer [$tech findLayer $word]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        # a path's layer, with TAPER for the default width of a net with a non-default rule
        set taper [expr {[lindex $words [expr {$i + 1}]] == "TAPER"}]
        if { $taper } {
          incr i
        }
        if { $rule != "" && $rule != "NULL" && !$taper && [$rule getLayerRule $layer] != "NULL" } {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        continue
      }
      set tech_via [$tech findVia $word]
      if { $tech_via != "NULL" } {
        $encoder addTechVia $tech_via
        continue
      }
      set via [$block findVia $word]
      if { $via != "NULL" } {
        $encoder addVia $via
        continue
      }
      utl::error FLW 750 "net $name: unread token $word in the ECO's routing"
    }
    $encoder end
    incr copied
  }
  close $file
  return $copied
}

# a routed net's wire as its encoded entries, to see whether the router changed it
proc eco_wire_signature { net } {
  set wire [$net getWire]
  set entries {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}

set kept_clock {}
if { [env_var_equals ECO_ROUTE_HELD 1] } {
  set held_dir $::env(RESULTS_DIR)/eco_held
  file mkdir $held_dir
  write_def $held_dir/6_eco_placed.def
  exec python3 $::env(FLOW_COMMON)/eco_hold_def.py $::env(TECH_LEF) $held_dir/6_eco_placed.def \
    $held_dir/6_eco_held.def >@ stdout 2>@ stderr
  file delete -force $held_dir/6_eco_routed.def
  set ::env(ECO_HELD_DEF) $held_dir/6_eco_held.def
  set ::env(ECO_ROUTED_DEF) $held_dir/6_eco_routed.def
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_COMMON)/eco_route_held.tcl \
    >@ stdout 2>@ stderr
  if { ![file exists $held_dir/6_eco_routed.def] } {
    utl::error FLW 751 "the ECO's scratch routing wrote no DEF"
  }
  set file [open $held_dir/6_eco_held.def.nets]
  set names [split [string trim [read $file]] \n]
  close $file
  set copied [eco_read_wires $held_dir/6_eco_routed.def $names]
  utl::info FLW 752 "ECO: wires of $copied of [llength $names] regular nets copied from the scratch routing"
} else {
  if { ![env_var_equals ECO_ROUTE_ALL 0] } {
    # Every signal net's wires go, and its global-route guides stay: the routed design's guides for
    # the nets that were kept, and the ECO's incremental global route for the changed ones. The
    # detailed router follows the same guides, so the wires keep their layers and paths.
    # With ECO_KEEP_CLOCK_WIRES = 1 the clock nets keep their wires: the ECO balanced the tree on
    # them, and the nets that it changed were unrouted there. In the top of r17 the ECO's tap balance
    # read the north taps' registers at 712.6 to 734.8 ps at SS, and the same taps read 746.5 to 775.8
    # ps on the wires of the ECO's routing.
    set kept_clock {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || [$net getWire] == "NULL" } {
        continue
      }
      if { [env_var_equals ECO_KEEP_CLOCK_WIRES 1] && [$net getSigType] == "CLOCK" } {
        dict set kept_clock [$net getName] [eco_wire_signature $net]
        continue
      }
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 759 "ECO routing: [dict size $kept_clock] clock nets keep their wires"
    # The incremental global route does not weigh resistance, so a level that routes with it
    # (ECO_RESISTANCE_AWARE) is routed globally afresh. In the top's ECO of tct, the changed long
    # nets kept incremental guides on M2 and M3 (wire17425 to place9901, 167 um apart, with 353 ps
    # in the stage), and setup went from -201.2 ps routed to -275.7 ps after the ECO.
    if { [env_var_equals ECO_RESISTANCE_AWARE 1] } {
      source $::env(ECO_GLOBAL_ROUTE_TCL)
      global_route -verbose -resistance_aware
    }
  } else {
    source $::env(ECO_GLOBAL_ROUTE_TCL)
    global_route -verbose
  }
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  set changed_clock 0
  dict for {name signature} $kept_clock {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" || [eco_wire_signature $net] != $signature } {
      incr changed_clock
    }
  }
  if { [dict size $kept_clock] > 0 } {
    utl::info FLW 760 "ECO routing: $changed_clock of [dict size $kept_clock] kept clock nets' wires changed by the router"
  }
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 743 "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
