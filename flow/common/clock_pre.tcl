# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the net during tree synthesis, or the builder puts them on a
# separate macro tree clocked far ahead of the registers. They are hung back on the
# register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_nets [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 401 "[llength $::sram_clock_nets] SRAM clock pins held out of the tree"

# Hardened blocks' clock pins leave the net as well. Their own trees already hold their
# registers a few hundred ps behind the pin, so the top feeds them from a trunk of its own,
# built after its register tree, and balances the two (clock_post.tcl).
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == "NULL" || ![sta::is_clock $pin] } {
      continue
    }
    lappend ::block_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 405 "[llength $::block_clock_pins] block clock pins held out of the tree"

# clock buffers placed by hand, for the trunks at the top
proc clock_buffer { name master_name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer ahead of the loads, on the net that drives them; returns its input pin
proc pad_clock { loads name } {
  set net [[lindex $loads 0] getNet]
  set out [clock_net ${name}_net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set n [llength $loads]
  set buffer [clock_buffer $name BUFx4f_ASAP7_75t_L [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return [$buffer findITerm A]
}

# BUFx12f every 80 um along a path of points, the first at its start and the last at its end
# (one only for a single point); returns the last output net and the number of buffers
proc buffer_run { prefix net path } {
  set points [list [lindex $path 0]]
  set carried 0.0
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $length == 0.0 } {
      continue
    }
    set at [expr {80.0 - $carried}]
    while { $at < $length } {
      set f [expr {$at / $length}]
      lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      set at [expr {$at + 80.0}]
    }
    set carried [expr {$length - ($at - 80.0)}]
  }
  if { [llength $path] > 1 } {
    lappend points [lindex $path end]
  }
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [clock_buffer ${prefix}_$index BUFx12f_ASAP7_75t_L $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_net [string map {clkbuf clknet} $prefix]_$index]
    [$buffer findITerm Y] connect $net
    incr index
  }
  return [list $net $index]
}

# The top's own tree. The tree builder's H-tree puts branch points over the lanes, and the
# buffers legalized into the strips then run their wires across the lanes and back. So the
# top builds its trunk by hand: from the clock port into the west column, then along the
# north and the south strip to their middles, and from there out to two taps over each lane, at
# a quarter and three quarters of its width. The west column gets a tap of its own, delayed to
# the strips' taps. Every sink of the port goes onto its nearest tap, and the builder makes the
# local trees below the taps and the clock gates (-clk_nets), and the trees of the other clocks.
# With one tap a lane (r10), the builder's leaves under a tap spanned up to 69 um of the strip,
# and 26 clock pins saw 98.6 ps of slew at TT against 60.
# the sinks of a clock port, through the buffers that placement put on its wire, which are
# removed; the sinks come back disconnected
proc port_sinks { port_net } {
  set sinks {}
  set buffers {}
  set queue [list $port_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [list $sinks [llength $buffers]]
}

if { [llength $::block_clock_pins] > 0 } {
  set block [ord::get_db_block]
  set root_name [lindex $::block_clock_pins 0 2]
  set port_net [$block findNet $root_name]
  set bterm [lindex [$port_net getBTerms] 0]
  lassign [iterm_center $bterm] port_x port_y

  lassign [port_sinks $port_net] sinks removed

  # the lanes' extent and the strips' middles
  set lanes_x0 1e9
  set lanes_x1 0
  set lanes_y0 1e9
  set lanes_y1 0
  set centers {}
  foreach entry $::block_clock_pins {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set lanes_x0 [expr {min($lanes_x0, $x0)}]
    set lanes_x1 [expr {max($lanes_x1, $x1)}]
    set lanes_y0 [expr {min($lanes_y0, [ord::dbu_to_microns [$box yMin]])}]
    set lanes_y1 [expr {max($lanes_y1, [ord::dbu_to_microns [$box yMax]])}]
    lappend centers [expr {($x0 + $x1) / 2}]
    set lane_width [expr {$x1 - $x0}]
  }
  set centers [lsort -real $centers]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set north_y [expr {($lanes_y1 + $core_y1) / 2}]
  set south_y [expr {($core_y0 + $lanes_y0) / 2}]
  set middle_x [expr {($lanes_x0 + $lanes_x1) / 2}]
  set column_x [expr {$lanes_x0 - 5.0}]

  # trunk
  lassign [buffer_run clkbuf_spine $port_net [list [list [expr {$port_x + 3.0}] $port_y] \
    [list $column_x $port_y]]] west_net count
  set taps {}
  foreach side {north south} y [list $north_y $south_y] {
    lassign [buffer_run clkbuf_${side} $west_net [list [list $column_x [expr {($port_y + $y) / 2}]] \
      [list $column_x $y] [list $middle_x $y]]] middle_net run
    incr count $run
    set half [expr {[llength $centers] / 2}]
    foreach part [list [lrange $centers 0 [expr {$half - 1}]] [lrange $centers $half end]] index {0 1} {
      set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
      lassign [buffer_run clkbuf_${side}_half$index $middle_net [list [list $x $y]]] half_net run
      incr count $run
      foreach center $part {
        foreach offset [list [expr {-$lane_width / 4.0}] [expr {$lane_width / 4.0}]] {
          set tap_x [expr {$center + $offset}]
          set tap_index [llength $taps]
          lassign [buffer_run clkbuf_tap$tap_index $half_net [list [list $tap_x $y]]] tap_net run
          incr count $run
          lappend taps [list $side $tap_x $y $tap_net]
        }
      }
    }
  }
  set west_x [expr {($core_x0 + $lanes_x0) / 2 + 10.0}]
  set west_y [expr {($core_y0 + $core_y1) / 2}]
  set west_tap [clock_buffer clkbuf_west BUFx12f_ASAP7_75t_L $west_x $west_y]
  [$west_tap findITerm A] connect $west_net
  set west_tap_net [clock_net clknet_west]
  [$west_tap findITerm Y] connect $west_tap_net
  incr count

  # sinks onto their taps
  set counts [dict create west 0]
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    if { $x < $lanes_x0 } {
      $iterm connect $west_tap_net
      dict incr counts west
      continue
    }
    set side [expr {$y >= ($lanes_y0 + $lanes_y1) / 2 ? "north" : "south"}]
    set best ""
    set best_distance 1e12
    foreach tap $taps {
      lassign $tap tap_side tap_x tap_y tap_net
      if { $tap_side == $side && abs($tap_x - $x) < $best_distance } {
        set best $tap_net
        set best_distance [expr {abs($tap_x - $x)}]
      }
    }
    $iterm connect $best
    dict incr counts [$best getName]
  }
  utl::info FLW 411 "clock trunk of $count buffers, $removed placement buffers removed, sinks by tap: $counts"

  # taps that got no sink
  set kept {}
  foreach tap $taps {
    set tap_net [lindex $tap 3]
    if { [dict exists $counts [$tap_net getName]] } {
      lappend kept $tap
      continue
    }
    foreach iterm [$tap_net getITerms] {
      if { [$iterm isOutputSignal] } {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
    utl::info FLW 414 "[$tap_net getName] has no sinks and is taken out"
    odb::dbNet_destroy $tap_net
  }
  set taps $kept

  # the west tap waits for the strips' taps
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tap_pins {}
  foreach tap $taps {
    set driver ""
    foreach iterm [[lindex $tap 3] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    lappend tap_pins [sta::find_pin [$driver getName]/A]
  }
  set west_loads [list [$west_tap findITerm A]]
  set pad 0
  for { set round 0 } { $round < 4 } { incr round } {
    set strips {}
    foreach pin $tap_pins {
      lappend strips [get_property $pin arrival_max_rise]
    }
    set strip [expr {[::tcl::mathop::+ {*}$strips] / [llength $strips]}]
    set west [get_property [sta::find_pin clkbuf_west/A] arrival_max_rise]
    set count [expr {int(($strip - $west) / 21.0)}]
    if { $count <= 0 } {
      break
    }
    for { set i 0 } { $i < $count } { incr i } {
      set west_loads [list [pad_clock $west_loads clkbuf_pad_west_$pad]]
      incr pad
    }
    estimate_parasitics -placement
  }
  utl::info FLW 412 [format "strip taps at %.1f to %.1f ps, west tap at %.1f ps after %d delay buffers" \
    [::tcl::mathfunc::min {*}$strips] [::tcl::mathfunc::max {*}$strips] $west $pad]

  # nets for the builder: the taps, the clock gates' outputs, and the other clocks' roots
  set clock_nets [list clknet_west]
  foreach tap $taps {
    lappend clock_nets [[lindex $tap 3] getName]
  }
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated != "NULL" } {
        lassign [port_sinks $gated] gated_sinks gated_removed
        foreach iterm $gated_sinks {
          $iterm connect $gated
        }
        lappend clock_nets [$gated getName]
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if { $name != $root_name } {
        set other_net [[$block findBTerm $name] getNet]
        lassign [port_sinks $other_net] other_sinks other_removed
        foreach iterm $other_sinks {
          $iterm connect $other_net
        }
        lappend clock_nets [$other_net getName]
      }
    }
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
  utl::info FLW 413 "[llength $clock_nets] clock nets for the tree builder"
}
