# A buffer at every switching port. The flow buffers the ports before global placement, but the
# scan chains are stitched after it (scan_stitch.tcl), so the scan_in ports reached their chains'
# first flops and the scan_out ports their last lockup latches, or at the top the lanes' scan_out
# pins, with no buffer between (r08: 14 lane ports; r10: 8 top ports). Each input port whose net
# reaches a cell other than a buffer gets a BUFx2 beside the port, which then drives all of the
# net's loads, and each output port driven by a cell other than a buffer or a tie cell gets one
# ahead of it. Clock ports, scan_en and ports whose loads are all buffers are left alone.
proc port_buffer_location { block port } {
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 1000, min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc buffer_unbuffered_ports { block } {
  # insert_buffer works on the estimated wires, which the stitching's edits have outdated
  estimate_parasitics -placement
  set changed {}
  set inputs 0
  set outputs 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    # scan_en gets a buffer tree of its own before repair (pre_resize.tcl), whose trunk buffers
    # stand at the port
    if { [get_clocks -quiet [$port getName]] != "" || [$port getName] == "scan_en" } {
      continue
    }
    if { [$port getIoType] == "INPUT" } {
      set loads {}
      set logic 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
          set logic 1
        }
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if { !$logic } {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
        -location [port_buffer_location $block $port] -buffer_name port_buffer -net_name port_net
      lappend changed $net
      incr inputs
    } elseif { [$port getIoType] == "OUTPUT" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || [regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]] } {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta::find_pin [$port getName]]] \
        -location [port_buffer_location $block $port] -buffer_name port_buffer -net_name port_net
      lappend changed $net
      incr outputs
    }
  }
  utl::info FLW 751 "port buffers: $inputs input and $outputs output ports buffered"
  return $changed
}
