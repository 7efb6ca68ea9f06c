set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set sync_first_stage {[.]meta(\[[0-9]+\])?([$].*)?$}

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { master_name } {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Root clock port of a clock pin, through buffers, inverters and clock gates. An inverted
# path gives a domain of its own, since its registers shift on the other edge.
proc clock_domain { clock_pin } {
  set net [$clock_pin getNet]
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr {$inverted ? "[$bterm getName]_inverted" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [is_buffer $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [is_inverter $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return ""
}

# the net a pin hangs from, followed back through buffers
proc buffered_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "" || ![is_buffer [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# chain input of a scan_en gate at the top's pins, or "" for any other cell
proc gated_input { inst } {
  if { ![string match AND2* [[$inst getMaster] getName]] } {
    return ""
  }
  foreach {pin other} {A B B A} {
    set net [buffered_source [[$inst findITerm $other] getNet]]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_en" } {
        return [$inst findITerm $pin]
      }
    }
  }
  return ""
}

# the port a chain net comes from, through buffers and scan_en gates
proc chain_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [buffered_source $net]
    if { [llength [$net getBTerms]] > 0 } {
      return [lindex [$net getBTerms] 0]
    }
    set driver [net_driver $net]
    if { $driver == "" || [gated_input [$driver getInst]] == "" } {
      return ""
    }
    set net [[gated_input [$driver getInst]] getNet]
  }
  return ""
}

# Buffers that timing-driven placement put on a flop's own SI loop are left without a load
# once SI moves, so they are removed back to the first net that still has one.
proc remove_dead_buffers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [net_driver $net]
    if { $driver == "" || ![is_buffer [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# scan flops and their domains
set flops {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if { $domain == "" } {
    utl::error FLW 601 "[$inst getName] has no clock that traces to a port"
  }
  set si_net [[$inst findITerm SI] getNet]
  if { $si_net == "NULL" || [buffered_source $si_net] != [[$inst findITerm QN] getNet] } {
    utl::error FLW 602 "[$inst getName] SI does not loop to its own QN, the chains are stitched already"
  }
  dict set domain_of $inst $domain
  dict lappend domain_flops $domain $inst
  lappend flops $inst
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 603 "$flop_count scan flops for $chain_count chains"
}

# chain ports
set scan_inputs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$block findBTerm "scan_out\[$chain\]"] == "NULL" } {
    utl::error FLW 604 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lappend scan_inputs $port
}

# The order is a serpentine through horizontal bands of the core, rather than nearest
# neighbour from scan_in, because a serpentine has no long jumps at its tail and gives the
# same chains on every run. The band height sqrt(3 A / n) balances the hops along a band
# against those across it, and the serpentine starts in the corner nearest to scan_in.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {sqrt(3.0 * [$core dx] * [$core dy] / $flop_count)}]
set band_height [expr {max(1, round($band_height / $row_height)) * $row_height}]
set port_x 0
set port_y 0
foreach port $scan_inputs {
  set box [$port getBBox]
  incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set from_north [expr {$port_y / $chain_count > ([$core yMin] + [$core yMax]) / 2}]
set from_west [expr {$port_x / $chain_count < ([$core xMin] + [$core xMax]) / 2}]

proc serpentine { flops core band_height from_north from_west } {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$from_north ? ([$core yMax] - $y) / $band_height : ($y - [$core yMin]) / $band_height}]
    set eastward [expr {($band % 2 == 0) == $from_west}]
    lappend keyed [list $band [expr {$eastward ? $x : [$core dx] - $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Domains go in rising order of size, so that the few management flops fill the head of as few
# chains as possible and the core domain, which the next partition shares, ends every segment.
set ordered {}
set sizes [lmap domain [dict keys $domain_flops] { list [llength [dict get $domain_flops $domain]] $domain }]
foreach entry [lsort -integer -index 0 $sizes] {
  lappend ordered {*}[serpentine [dict get $domain_flops [lindex $entry 1]] $core $band_height \
    $from_north $from_west]
}

# balanced cut
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage may capture a metastable value, so it never hands over to a
# lockup latch or a port. Such a flop at the end of a domain run swaps with the nearest
# ordinary flop before it in that run.
set fixed {}
foreach members $chains {
  set run_start 0
  for { set i 0 } { $i < [llength $members] } { incr i } {
    set inst [lindex $members $i]
    set last [expr {$i == [llength $members] - 1}]
    if { !$last && [dict get $domain_of [lindex $members [expr {$i + 1}]]] == [dict get $domain_of $inst] } {
      continue
    }
    if { [regexp $sync_first_stage [plain_name $inst]] } {
      set j [expr {$i - 1}]
      while { $j >= $run_start && [regexp $sync_first_stage [plain_name [lindex $members $j]]] } {
        incr j -1
      }
      if { $j < $run_start } {
        utl::error FLW 605 "no flop to end a run of synchronizer stages at [$inst getName]"
      }
      lset members $i [lindex $members $j]
      lset members $j $inst
    }
    set run_start [expr {$i + 1}]
  }
  lappend fixed $members
}

proc insert_lockup { block master name data_net clock_net near } {
  set latch [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output_net
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# At the top the segment runs from the scan_in gate to the first lane, which holds the rest
# of the chip chain. A partition's segment runs from scan_in to scan_out, which is tied off
# until now.
set first_lane [$block findInst u_lane0]
set records {}
set summaries {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $fixed $chain]
  if { $first_lane != "NULL" } {
    set segment_end [$first_lane findITerm "scan_in\[$chain\]"]
    set net [$segment_end getNet]
    if { $net == "NULL" || [chain_source $net] != [lindex $scan_inputs $chain] } {
      utl::error FLW 606 "u_lane0 scan_in\[$chain\] is not fed from scan_in\[$chain\]"
    }
  } else {
    set port [lindex $scan_inputs $chain]
    set net [$port getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
  }

  # flops, with a lockup latch wherever the domain changes
  set parity 0
  set order 0
  set lockups 0
  set previous ""
  foreach inst $members {
    set domain [dict get $domain_of $inst]
    if { $previous != "" && $domain != [dict get $domain_of $previous] } {
      set latch [insert_lockup $block $lockup_master scan_lockup_${chain}_$lockups $net \
        [[$previous findITerm CLK] getNet] $previous]
      lappend records [list $chain $order [plain_name $latch] D [dict get $domain_of $previous] 0 1 $parity]
      set net [[$latch findITerm Q] getNet]
      incr order
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    set loop_net [$scan_input getNet]
    $scan_input disconnect
    remove_dead_buffers $loop_net
    $scan_input connect $net
    set parity [expr {!$parity}]
    lappend records [list $chain $order [plain_name $inst] SI $domain 1 0 $parity]
    set net [[$inst findITerm QN] getNet]
    set previous $inst
    incr order
  }

  # lockup latch at the segment end, on the launching flop's clock
  set latch [insert_lockup $block $lockup_master scan_lockup_${chain}_$lockups $net \
    [[$previous findITerm CLK] getNet] $previous]
  lappend records [list $chain $order [plain_name $latch] D [dict get $domain_of $previous] 0 1 $parity]
  set net [[$latch findITerm Q] getNet]
  incr order
  incr lockups
  if { $first_lane != "NULL" } {
    $segment_end disconnect
    $segment_end connect $net
  } else {
    # the tie sits on the port net or behind the port buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load $port
    set tie_net [$port getNet]
    for { set depth 0 } { $depth < 8 } { incr depth } {
      set driver [net_driver $tie_net]
      if { $driver == "" } {
        break
      }
      set driver_inst [$driver getInst]
      if { [string match TIE* [[$driver_inst getMaster] getName]] } {
        break
      }
      if { ![is_buffer [[$driver_inst getMaster] getName]] } {
        set driver ""
        break
      }
      set load [$driver_inst findITerm A]
      set tie_net [$load getNet]
    }
    if { $driver == "" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 607 "scan_out\[$chain\] is not tied off, the chains are stitched already"
    }
    $load disconnect
    $load connect $net
    if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  lappend summaries [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $members] $lockups $parity]

  # the lane segments that follow at the top, through buffers
  if { $first_lane != "NULL" } {
    set iterm $segment_end
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend records [list $chain $order block [$inst getName] [[$inst getMaster] getName] \
          [[$iterm getMTerm] getName] "scan_out\[$chain\]"]
        incr order
        set source [$inst findITerm "scan_out\[$chain\]"]
      } elseif { [is_buffer [[$inst getMaster] getName]] || [gated_input $inst] == $iterm } {
        set source [$inst findITerm Y]
      } else {
        utl::error FLW 608 "chain $chain passes through [$inst getName] after the lanes"
      }
      set net [$source getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] $source]
      set ports [lmap port [$net getBTerms] { $port getName }]
      if { [llength $loads] == 0 && $ports == [list "scan_out\[$chain\]"] } {
        break
      }
      if { [llength $loads] != 1 || [llength $ports] != 0 } {
        utl::error FLW 609 "chain $chain branches at [$net getName] after the lanes"
      }
      set iterm [lindex $loads 0]
    }
  }
}

# At the top, lane 0's scan_en gate goes to the end of the top's segments (scan_gate.tcl).
if { $first_lane != "NULL" } {
  source $::env(FLOW_COMMON)/scan_gate.tcl
  gate_first_lane_scan_inputs $block $chain_count
}

# chain definition
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/common/scan_stitch.tcl"
puts $chain_file "# design NAME"
puts $chain_file "# chain CHAIN SCAN_IN SCAN_OUT FLOPS LOCKUPS PARITY"
puts $chain_file "#   the chain's own segment at this level, PARITY at the end of it"
puts $chain_file "# cell CHAIN ORDER INSTANCE PIN CLOCK INVERTING LOCKUP PARITY"
puts $chain_file "#   ORDER counts from scan_in, PIN is the scan input, CLOCK the root clock port,"
puts $chain_file "#   INVERTING and LOCKUP are 1 or 0, PARITY is the inversion of the cell's output"
puts $chain_file "#   against the bit at scan_in"
puts $chain_file "# block CHAIN ORDER INSTANCE MASTER PIN_IN PIN_OUT"
puts $chain_file "#   a partition's segment, defined in that partition's own chain file"
puts $chain_file "design [$block getName]"
foreach summary $summaries {
  puts $chain_file "chain [join $summary]"
}
foreach record $records {
  if { [lindex $record 2] == "block" } {
    puts $chain_file "block [lindex $record 0] [lindex $record 1] [join [lrange $record 3 end]]"
  } else {
    puts $chain_file "cell [join $record]"
  }
}
close $chain_file

# the scan ports get their buffers now that they are connected (port_buffers.tcl)
source $::env(FLOW_COMMON)/port_buffers.tcl
buffer_unbuffered_ports $block

foreach summary $summaries {
  lassign $summary chain scan_in scan_out length lockups parity
  utl::info FLW 610 "scan chain $chain: $length flops, $lockups lockup latches, parity $parity"
}
