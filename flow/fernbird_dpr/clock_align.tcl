# mgmt_clk against the register port's core registers, for shift (clock_post.tcl, eco_edits.tcl)
# In shift, clk and mgmt_clk come in phase from the tester, and the register port's fields pass
# from the management half to the core half on the functional D pins, which the capture edge
# times. The management tree (about 190 ps at SS) is delayed to the core registers of the
# register port (about 790 ps at SS in r09, which missed by 489.8 ps of hold in shift) with a
# chain of BUFx4f at the port. The clock-tree stage sizes the chain from the measured insertion
# delays (clock_post.tcl), and the routed-database ECO mends what is left on the extracted wires
# (eco_edits.tcl). Each round measures the gap at the slow corner, adds a buffer for each whole
# step, and measures the step that the buffers took. Returns the nets whose pins changed.
proc align_mgmt_clk { block estimate } {
  set step 17.0
  set added 0
  set nets {}
  set port [$block findBTerm mgmt_clk]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set round 0 } { $round < 4 } { incr round } {
    set target [clock_register_mean clk {^u_regport[.]}]
    set current [clock_register_mean mgmt_clk {.}]
    set count [expr {int(round(($target - $current) / $step))}]
    if { $count < 0 && !$estimate } {
      set count 0
    }
    utl::info FLW 731 [format "round %d: mgmt_clk registers at %.1f ps, core registers of the register port at %.1f ps, %+d buffers of %.1f ps" \
      $round $current $target $count $step]
    if { $count == 0 } {
      break
    }
    # a chain that came out long loses buffers at its head, next to the port
    if { $count < 0 } {
      for { set i 0 } { $i < -$count } { incr i } {
        remove_mgmt_chain_head $port
      }
      incr added $count
      spread_mgmt_chain $block $port $x $y
      estimate_parasitics -placement
      continue
    }
    for { set i 0 } { $i < $count } { incr i } {
      set loads {}
      foreach iterm [[$port getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name clkbuf_mgmt_align -net_name clknet_mgmt_align
    }
    incr added $count
    foreach iterm [[$port getNet] getITerms] {
      lappend nets [$iterm getNet]
    }
    if { $estimate } {
      spread_mgmt_chain $block $port $x $y
      estimate_parasitics -placement
    } else {
      break
    }
    set step [expr {max(8.0, ([clock_register_mean mgmt_clk {.}] - $current) / $count)}]
  }
  utl::info FLW 732 [format "mgmt_clk alignment: %d BUFx4f added, registers now at %.1f ps, core registers of the register port at %.1f ps" \
    $added [clock_register_mean mgmt_clk {.}] [clock_register_mean clk {^u_regport[.]}]]
  return $nets
}

proc remove_mgmt_chain_head { port } {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match clkbuf_mgmt_align* [$inst getName]] } {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if { [$load isInputSignal] } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      return
    }
  }
}

# The chain's buffers go in a loop of two columns from the port, 4 um apart. Stacked on one
# spot, the 37 buffers of the top's chain in a trial put 206 clock wires through one gcell
# against 24 tracks, since clock nets route on M5 to M7, and every incremental global route
# of the repair that followed went back to the congestion iterations.
proc spread_mgmt_chain { block port x y } {
  set chain {}
  set net [$port getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match clkbuf_mgmt_align* [[$iterm getInst] getName]] } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  set core [$block getCoreArea]
  set direction [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
  set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  set pitch [ord::microns_to_dbu 4.0]
  set n [llength $chain]
  set half [expr {($n + 1) / 2}]
  for { set i 0 } { $i < $n } { incr i } {
    if { $i < $half } {
      set column 0
      set row $i
    } else {
      set column 1
      set row [expr {$n - 1 - $i}]
    }
    [lindex $chain $i] setLocation [expr {$x + $side * $column * $pitch}] [expr {$y + $direction * $row * $pitch}]
  }
}

# mean late clock arrival (the slow corner's) in ps of the registers of a clock whose names
# match a pattern
proc clock_register_mean { clock_name pattern } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![regexp $pattern [[$iterm getInst] getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 733 "no registers of $clock_name match $pattern"
  }
  return [expr {$sum / $count}]
}

# the clock-tree stage's entry (CLOCK_ALIGN_TCL), on the tree's estimated wires
proc clock_align { block } {
  align_mgmt_clk $block 1
}
