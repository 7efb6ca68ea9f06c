# scan_en is held constant by case analysis in every mode, so repair_design leaves its
# thousands of scan and clock-gate loads on one net, and once the case is lifted it strings
# load buffers in chains up to 32 deep. The net gets a tree of its own here instead, two
# levels of buffers over tiles of the placed loads, and repair_design sees it unheld.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Group the loads by tile, put a buffer at each group's centre and move the group onto it. A
# tile with more than max_loads loads is cut into groups of at most that many, west to east.
# Returns the input pins of the new buffers, the loads of the level above.
proc buffer_level { block loads tile master level max_loads } {
  set tiles [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $iterm]
  }
  set groups [dict create]
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    set parts [expr {([llength $members] + $max_loads - 1) / $max_loads}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for { set part 0 } { $part < $parts } { incr part } {
      foreach member [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        dict lappend groups $key,$part [lindex $member 1]
      }
    }
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_net_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# In r08 the lane's leaves of 7.56 um tiles took up to 76 loads each, and a BUFx4f of RVT drove
# their clock gates' SE pins at 0.359 ns at SS, over the 0.32 ns limit. Leaves now take 32 loads
# at most, with LVT buffers like the flops and the clock tree.
set loads [$scan_en_net getITerms]
set leaf_inputs [buffer_level $block $loads [expr {round(7.56 * $dbu)}] \
  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] 1 32]
set trunk_inputs [buffer_level $block $leaf_inputs [expr {round(30.24 * $dbu)}] \
  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] 2 24]
foreach iterm $trunk_inputs {
  $iterm connect $scan_en_net
}
utl::info FLW 501 "scan_en tree: [llength $loads] loads, [llength $leaf_inputs] leaf and\
  [llength $trunk_inputs] trunk buffers"

unset_case_analysis [get_ports scan_en]
