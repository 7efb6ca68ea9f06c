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

# The taps of the top's own tree against each other, on the extracted wires of the routed-database
# ECO (eco_edits.tcl). The tree stage balances the taps on estimated wires, and routing moves them
# apart: in tct the north strip's taps came 12 to 41 ps later than at global route and the south
# strip's 38 to 51 ps earlier, so that the taps' register means spread from 676.2 to 767.1 ps at SS
# (global route: 717.2 to 757.6). A tap whose registers' mean lies more than 10 ps ahead of the
# mean of all the top's registers of clk gets a chain of BUFx4f in front of its buffer's input,
# beside it, one for each whole step (17 ps at first, then as measured). The tap's own net and
# everything below it keep their routed wires; the new nets are a few um long. Late taps are left:
# the chains move the mean toward them. Returns the nets whose pins changed.
#
# With ECO_TAP_FIXED_TARGET = 1 the taps are balanced to the register mean of the first round, which
# the chains then no longer move, and a tap more than 10 ps behind it loses BUFx4f of an earlier
# round's chain (clkbuf_tap_balance*) in front of its buffer, one for each whole step. In the second
# ECO round of t22 on t18's routed top, the north strip's taps, each behind one or two chain buffers
# of t18, read 753.9 to 780.1 ps against a mean of 753.1, and chasing the mean padded the ten other
# taps up to 758.3 to 780.1 ps against a mean of 769.4, 66.8 ps behind the lanes' registers.
proc tap_register_means { block } {
  set taps [dict create]
  set all {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 48 } { incr depth } {
      if { [regexp {^clknet_(tap[0-9]+_0|west)$} [$net getName]] } {
        dict lappend taps [$net getName] $arrival
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      set input [$driver findITerm A]
      if { $input == "NULL" } {
        set input [$driver findITerm CLK]
      }
      if { $input == "NULL" || [$input getNet] == "NULL" } {
        break
      }
      set net [$input getNet]
    }
  }
  set means [dict create]
  dict for {name values} $taps {
    dict set means $name [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {[::tcl::mathop::+ {*}$all] / max(1, [llength $all])}] $means]
}

# the chain buffer (clkbuf_tap_balance*) that drives the input of the tap net's driver, or ""
proc tap_chain_head { block tap_name } {
  set driver ""
  foreach iterm [[$block findNet $tap_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || [$driver findITerm A] == "NULL" } {
    return ""
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match clkbuf_tap_balance* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A chain buffer comes out by the resizer, which merges the two nets and keeps the parasitics' state
# (taken out by odb alone, the estimator stopped at EST-0104): hold_shed.tcl's shed_hold_remove,
# which returns the net left, or "".
source $::env(FLOW_COMMON)/hold_shed.tcl

proc balance_taps { block } {
  set nets {}
  set step 17.0
  set added 0
  set removed 0
  set chains [dict create]
  set fixed [env_var_equals ECO_TAP_FIXED_TARGET 1]
  set target ""
  # a tap is only trimmed or only padded, so that a trim that overshoots is not padded back
  set trimmed [dict create]
  for { set round 0 } { $round < 4 } { incr round } {
    lassign [tap_register_means $block] mean means
    if { $fixed } {
      if { $target == "" } {
        set target $mean
      }
      set mean $target
    }
    set text {}
    dict for {name value} $means {
      lappend text [format "%s %.1f" [regsub {^clknet_} $name {}] $value]
    }
    utl::info FLW 735 [format "tap balance, round %d: register mean %.1f ps, taps %s" $round $mean [join $text ", "]]
    set inserted 0
    set taken 0
    set round_counts [dict create]
    set before $means
    if { $fixed } {
      dict for {name value} $means {
        set count [expr {int(round(($value - $mean) / $step))}]
        if { [dict exists $chains $name] } {
          continue
        }
        for { set i 0 } { $value - $mean > 10.0 && $i < $count } { incr i } {
          set head [tap_chain_head $block $name]
          if { $head == "" } {
            break
          }
          set net [shed_hold_remove $block $head]
          if { $net == "" } {
            utl::warn FLW 764 "tap balance: [$head getName] in front of $name could not be taken out"
            break
          }
          lappend nets $net
          dict set trimmed $name 1
          incr removed
          incr taken
          dict incr round_counts $name -1
        }
      }
    }
    dict for {name value} $means {
      set count [expr {int(round(($mean - $value) / $step))}]
      if { $mean - $value <= 10.0 || $count < 1 || [dict exists $trimmed $name] } {
        continue
      }
      set tap_net [$block findNet $name]
      set driver ""
      foreach iterm [$tap_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || [$driver findITerm A] == "NULL" } {
        continue
      }
      # The chain goes in front of the tap's buffer. Behind it (t21), the strip nets in front of the
      # taps kept their extracted wires, the ECO read the north strip's taps as late as they are and
      # padded every other tap up to a register mean of 747.4 ps, and the template banks' clocks and
      # the lanes' registers, which the balance leaves alone, stayed about 100 ps ahead of the north
      # ingress registers: setup -115.7 ps at a bank's address in the flow's final report, against
      # -57.9 ps with the chains in front (t18), where the ECO reads the changed strip nets on their
      # placement estimate and the north taps 36 to 66 ps early.
      lassign [[$driver findITerm A] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set load [sta::find_pin [$driver getName]/A]
      for { set i 0 } { $i < $count } { incr i } {
        set upper [[$driver findITerm A] getNet]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $load] -location $location \
          -buffer_name clkbuf_tap_balance -net_name clknet_tap_balance
        lappend nets $upper [[$driver findITerm A] getNet]
        incr inserted
        dict incr chains $name
        dict incr round_counts $name
      }
    }
    if { $inserted == 0 && $taken == 0 } {
      break
    }
    incr added $inserted
    # the step as measured on the taps whose chains changed this round
    lassign [tap_register_means $block] new_mean new_means
    set sum 0.0
    set buffers 0
    dict for {name count} $round_counts {
      if { $count == 0 } {
        continue
      }
      set sum [expr {$sum + abs([dict get $new_means $name] - [dict get $before $name])}]
      incr buffers [expr {abs($count)}]
    }
    if { $buffers > 0 } {
      set step [expr {max(8.0, $sum / $buffers)}]
    }
  }
  lassign [tap_register_means $block] mean means
  set low 1e9
  set high -1e9
  dict for {name value} $means {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  utl::info FLW 736 [format "tap balance: %d BUFx4f on %d taps, %d taken out, tap means now %.1f to %.1f ps against a register mean of %.1f ps%s" \
    $added [dict size $chains] $removed $low $high $mean [expr {$fixed ? [format " (target %.1f ps)" $target] : ""}]]
  return $nets
}

# The lanes against the top, after the taps: a lane's registers sit its views' mean latency
# (BLOCK_LATENCY_WC.latency) behind its clock pin. Only the top's side is padded, with a chain of
# BUFx4f at the head of its root chain (clkbuf_pad_top_*) on the clock port's net, where its registers
# lie more than 10 ps ahead of the lanes' at the slow corner; the lanes' trunk gets no delay, and
# delay buffers that an earlier round put there (clkbuf_block_balance*) are taken out. In tcu's ECO
# the taps' balance left the top's registers 49 ps behind the lanes', and three BUFx4f at the head of
# the lanes' trunk closed the gap: the flow's final report then read setup -82.3 ps from u_lane3's
# dr_rdata into u_regport.c_rdata and hold -18.9 ps at FF from u_ingress3 into u_lane3, both paths
# that a later lane clock makes worse. Returns the nets whose pins changed.
proc lane_register_mean { pins latency } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] + $latency}]
}

proc balance_blocks { block } {
  set file [open $::env(BLOCK_LATENCY)_WC.latency]
  set latency ""
  while { [gets $file line] >= 0 } {
    if { [lindex $line 0] == "clk" } {
      set latency [lindex $line 1]
    }
  }
  close $file
  if { $latency == "" } {
    utl::error FLW 737 "$::env(BLOCK_LATENCY)_WC.latency gives no latency for clk"
  }
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] == "dpr_lane" } {
      lappend pins [sta::find_pin [$inst getName]/clk]
    }
  }
  set port_net [[$block findBTerm clk] getNet]
  set nets {}

  # the lanes' delay buffers of an earlier round out
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_block_balance* [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { $iterm != [$inst findITerm Y] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend nets $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  set added 0
  set step 17.0
  for { set round 0 } { $round < 3 } { incr round } {
    lassign [tap_register_means $block] top_mean means
    set lane_mean [lane_register_mean $pins $latency]
    set gap [expr {$lane_mean - $top_mean}]
    utl::info FLW 738 [format "lanes against the top, round %d: top registers %.1f ps, lane registers %.1f ps" \
      $round $top_mean $lane_mean]
    set count [expr {int(round($gap / $step))}]
    if { $gap <= 10.0 || $count < 1 } {
      break
    }
    set head ""
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] && [string match clkbuf_pad_top_* [[$iterm getInst] getName]] } {
        set head $iterm
      }
    }
    if { $head == "" } {
      utl::warn FLW 734 "no clkbuf_pad_top_* on the clock port's net"
      break
    }
    lassign [$head getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set load [sta::find_pin [[$head getInst] getName]/[[$head getMTerm] getName]]
    for { set i 0 } { $i < $count } { incr i } {
      set upper [$head getNet]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $load] -location $location \
        -buffer_name clkbuf_top_balance -net_name clknet_top_balance
      lappend nets $upper [$head getNet]
      incr added
    }
    lassign [tap_register_means $block] new_mean means
    set step [expr {max(8.0, ($new_mean - $top_mean) / $count)}]
  }
  lassign [tap_register_means $block] top_mean means
  utl::info FLW 739 [format "lanes against the top: %d delay buffers taken out of the lanes' trunk, %d BUFx4f at the top's root; top registers %.1f ps, lane registers %.1f ps" \
    $removed $added $top_mean [lane_register_mean $pins $latency]]
  return $nets
}
