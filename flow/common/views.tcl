source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEWS_STAGE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
file mkdir $views

# The view is written from the flow SDC less the clock port's driving cell, which
# write_timing_model would otherwise count into every arc. One corner is loaded per session,
# since with several loaded the fast view takes the slow clock-to-output.
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_out [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
while { [gets $sdc_in line] >= 0 } {
  if { [string match "set_driving_cell*" $line] && [regexp {get_ports \{?clk\}?\]} $line] } {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

load_design $stage.odb ${stage}_views.sdc
if { $stage == "3_place" } {
  estimate_parasitics -placement
} elseif { $stage == "4_cts" } {
  # the top can start its tree before the lane is routed, on placement wires
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  # The kit has one set of extraction rules, so every corner reads the same parasitics.
  set spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $spef
  file copy -force $spef $views/${design}_$corner.spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
# The view's delay and constraint tables follow the output load only, so they hold for inputs driven
# about as the SDC drives them (a BUFx4), and the view gives its inputs no slew limit. On t18's routed top,
# 296 lane inputs had over 320 ps of slew (up to 986 ps), which neither the top's repair nor sign-off
# saw, and flat timing's worst path met a lane input at 623 ps. With VIEW_INPUT_SLEW (ps; unset for
# none) every input pin of the view gets that max_transition, which the parent's repair and sign-off
# then keep; at 80 ps the top's global route of t24 had 65 lane inputs over 80 ps and 2 over 320 ps,
# against 1,191 and 293 in r17's (run record R19).
if { [env_var_exists_and_non_empty VIEW_INPUT_SLEW] } {
  set file [open $views/${design}_$corner.lib]
  set text [read $file]
  close $file
  set count [regsub -all -line {^(\s*)direction : input;$} $text \
    "&\n\\1max_transition : $::env(VIEW_INPUT_SLEW);" text]
  set file [open $views/${design}_$corner.lib w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 765 "view $corner: max_transition $::env(VIEW_INPUT_SLEW) ps on $count input pins"
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The registers' mean clock latency from each clock pin at this corner, in ps, which the top's
# tree allows for when it clocks the level (clock_post.tcl).
source /opt/signoff/sdc.tcl
set latency [open $views/${design}_$corner.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $latency [format "%s %.1f" $name [mean_clock_arrival $name]]
}
close $latency
