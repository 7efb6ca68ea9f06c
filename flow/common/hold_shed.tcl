# Hold cells that come out again in the routed-database ECO (eco.tcl, ECO_SHED_HOLD = 1).
#
# Hold repair at the clock-tree stage works on the clock that placement estimates, and routing moves
# the registers' clocks by tens of ps; the ECO's own hold repair worked, until t18, on clock wires that
# its routing then replaced. In the top of r17 the inputs' capture registers ended up earlier than the
# register that their budgets count from, so 754 input paths missed setup at SS by up to 110.9 ps
# while carrying 267 ps of hold cells each (three HB4xp67 of about 115 ps at SS), and most of those
# inputs kept 20 to 60 ps of hold slack at FF on the extracted wires.
#
# A hold cell (hold*, holdleft*) comes out where, at each corner, the worst hold path through it
# keeps ECO_HOLD_MARGIN of slack above the delay that the cell adds on that path. First the cells on
# paths within ECO_SETUP_MARGIN of setup at the slow corner, worst path first, in up to three rounds;
# then, with ECO_SHED_HOLD_ALL = 1, every other hold cell, the largest first, for the hold cells'
# share of the cell area. The timing is updated after each cell, so that two cells on one path are
# never both counted on the same slack.
#
# The timer keeps every pin that a search names with -from, -through or -to as constrained for the
# rest of the session, and the resizer's remove_buffers then refuses a buffer with such a pin
# (RSZ-0097 on every cell of a first trial that searched -through the cells), so the hold paths
# through a cell are found from its startpoints to its endpoints.

# Whether a hold cell can come out: 1 where every corner's worst hold path through it keeps the margin,
# and otherwise the reason: "path" (no hold path through it among the worst found) or the corner whose
# hold slack is short.
proc shed_hold_fits { inst_name margin corners } {
  set starts [get_fanin -to [get_pins $inst_name/A] -startpoints_only -flat]
  set ends [get_fanout -from [get_pins $inst_name/Y] -endpoints_only -flat]
  if { [llength $starts] == 0 || [llength $ends] == 0 } {
    return path
  }
  foreach corner $corners {
    set through ""
    foreach hold_path [find_timing_paths -path_delay min -from $starts -to $ends -scenes $corner \
                         -group_path_count 20 -endpoint_path_count 5 -sort_by_slack] {
      set in ""
      set out ""
      foreach point [get_property $hold_path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if { $pin_name == "$inst_name/A" } {
          set in [get_property $point arrival]
        } elseif { $pin_name == "$inst_name/Y" } {
          set out [get_property $point arrival]
        }
      }
      if { $in != "" && $out != "" } {
        set through [list [get_property $hold_path slack] [expr {$out - $in}]]
        break
      }
    }
    # no path through the cell among the worst ones found: the cell stays
    if { $through == "" } {
      return path
    }
    if { [lindex $through 0] - [lindex $through 1] < $margin } {
      return $corner
    }
  }
  return 1
}

# Takes a buffer out with the resizer (a hold cell here, a tap chain buffer in the top's clock_align.tcl),
# which merges its nets and estimates the merged net; returns
# the net that is left, or "".
proc shed_hold_remove { block inst } {
  set name [$inst getName]
  set in_name [[[$inst findITerm A] getNet] getName]
  set out_name [[[$inst findITerm Y] getNet] getName]
  # remove_buffers with an empty or unmatched argument strips every buffer, so the name is matched
  # to exactly one instance first
  if { [llength [get_cells -quiet $name]] != 1 } {
    return ""
  }
  remove_buffers $name
  if { [$block findInst $name] != "NULL" } {
    return ""
  }
  foreach net_name [list $in_name $out_name] {
    set net [$block findNet $net_name]
    if { $net != "NULL" } {
      return $net
    }
  }
  return ""
}

# Returns the nets whose pins changed.
proc shed_hold_cells { block } {
  set margin $::env(ECO_HOLD_MARGIN)
  set corners $::env(CORNERS)
  set slow [lindex $corners 0]
  set nets {}
  set removed 0
  set kept 0
  for { set round 0 } { $round < 3 } { incr round } {
    set names {}
    set paths [find_timing_paths -path_delay max -scenes $slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if { [regexp {^(hold[0-9]+|holdleft[0-9]+)/Y$} $pin_name -> inst_name] } {
          dict set names $inst_name 1
        }
      }
    }
    set shed 0
    set reasons [dict create]
    foreach inst_name [dict keys $names] {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      set net ""
      set fits [shed_hold_fits $inst_name $margin $corners]
      if { $fits == 1 } {
        set net [shed_hold_remove $block $inst]
        if { $net == "" } {
          set fits refused
        }
      }
      if { $net == "" } {
        dict incr reasons $fits
        incr kept
        continue
      }
      lappend nets $net
      incr removed
      incr shed
    }
    utl::info FLW 757 [format "hold cells, round %d: %d on paths within %s ps of setup at %s, %d taken out" \
      $round [dict size $names] $::env(ECO_SETUP_MARGIN) $slow $shed]
    # why the others stay: no hold path found through them, short of hold at a corner, or refused by
    # remove_buffers
    utl::info FLW 763 "hold cells kept, round $round: [expr {[dict size $reasons] ? $reasons : {none}}]"
    if { $shed == 0 } {
      break
    }
  }
  if { [env_var_equals ECO_SHED_HOLD_ALL 1] } {
    set cells {}
    foreach inst [$block getInsts] {
      if { [regexp {^(hold[0-9]+|holdleft[0-9]+)$} [$inst getName]] } {
        set master [$inst getMaster]
        lappend cells [list [expr {[$master getWidth] * [$master getHeight]}] [$inst getName]]
      }
    }
    set shed 0
    set area 0
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
      lassign $cell cell_area inst_name
      set inst [$block findInst $inst_name]
      set net ""
      if { [shed_hold_fits $inst_name $margin $corners] == 1 } {
        set net [shed_hold_remove $block $inst]
      }
      if { $net == "" } {
        continue
      }
      lappend nets $net
      incr removed
      incr shed
      incr area $cell_area
    }
    utl::info FLW 761 [format "hold cells elsewhere: %d of %d taken out, %.2f um2" $shed [llength $cells] \
      [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
  }
  utl::info FLW 758 "hold cells: $removed taken out"
  return $nets
}
