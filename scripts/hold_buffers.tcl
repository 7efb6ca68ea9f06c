source [file join [file dirname [info script]] check_result.tcl]

set name hold_buffers_[expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "unnamed"}]
set limit_pct 8.0
set limit "<[format %g $limit_pct]%"

# repair_timing names every buffer that it inserts for hold hold<N>, and later moves keep the name;
# the ECO's delay cells for the endpoints that repair_timing leaves are holdleft<N>
set pattern {(^|/)hold(left)?[0-9]+$}

if { [catch {
  check_env CHECK_LEVEL
  read_db [check_file CHECK_ODB]
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "the database holds no block"
  }

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_logic_cell $master] } {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if { [regexp $pattern [$inst getName]] } {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      dict incr masters [$master getName]
    }
  }
  if { $cell_area <= 0.0 } {
    error "no logic cells in [$block getName]"
  }

  # The repair log gives the number inserted. Setup repair can remove some later, but a log that
  # inserted buffers while none carries the name means the names were lost, and nothing is counted.
  set logged 0
  set log_lines 0
  if { [info exists ::env(CHECK_LOGS)] && $::env(CHECK_LOGS) != "" } {
    set logs [glob -nocomplain -directory $::env(CHECK_LOGS) *.log]
    if { $logs == "" } {
      error "no flow logs in $::env(CHECK_LOGS)"
    }
    foreach log [lsort $logs] {
      set stream [open $log]
      foreach line [split [read $stream] "\n"] {
        if { [regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count] } {
          incr logged $count
          incr log_lines
          puts "log: [file tail $log]: inserted $count"
        }
      }
      close $stream
    }
    if { $logged > 0 && $hold_count == 0 } {
      error "the repair logs inserted $logged hold buffers, but no instance is named like one"
    }
  }
} message] } {
  check_cannot_run $name $limit $message
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "design %s: %d hold buffers, %.1f um2 of %.1f um2 of logic cells (no taps, fill, decap or macros)" \
  [$block getName] $hold_count $hold_area $cell_area]
dict for {master count} $masters {
  puts "  $master: $count"
}
if { [info exists logs] } {
  puts "repair logs: $logged inserted in $log_lines repair rounds, $hold_count left in the database"
}
check_result $name [expr {$share < $limit_pct}] [format "%.2f%%" $share] $limit
