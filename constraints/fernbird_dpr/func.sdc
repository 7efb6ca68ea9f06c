if {![info exists sdc_mode]} {
  set sdc_mode func
}

# clocks
set clk_period 833
set mgmt_period 5000
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set mgmt_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan_en is held low outside shift and left free in shift, so that the enable and the capture edge are
# timed; test_mode, which bypasses the reset synchronizers, is static: high in shift and capture
if {$sdc_mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis [expr {$sdc_mode in {shift capture}}] [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]
set tap [at_mean_arrival tck]

# header vectors
set header_inputs [get_ports {hv_data* hv_meta* hv_last* hv_valid*}]
set_input_delay {*}$core -max 300 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 300 [get_ports hv_ready*]
set_output_delay {*}$core -min 0 [get_ports hv_ready*]

# original headers
set original_inputs [get_ports {oh_data* oh_last* oh_valid*}]
set_input_delay {*}$core -max 420 $original_inputs
set_input_delay {*}$core -min 0 $original_inputs
set_output_delay {*}$core -max 420 [get_ports oh_ready*]
set_output_delay {*}$core -min 0 [get_ports oh_ready*]

# packet buffer
set buffer_outputs [get_ports {pb_data* pb_side* pb_valid*}]
set_output_delay {*}$core -max 540 $buffer_outputs
set_output_delay {*}$core -min 0 $buffer_outputs
set_input_delay {*}$core -max 540 [get_ports pb_credit*]
set_input_delay {*}$core -min 0 [get_ports pb_credit*]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt -max 2000 $register_inputs
set_input_delay {*}$mgmt -min 0 $register_inputs
set_output_delay {*}$mgmt -max 2000 $register_outputs
set_output_delay {*}$mgmt -min 0 $register_outputs

# test access port
# tdo leaves a falling-edge register, so it has half a tck period before the outside 8 ns
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan chains
# scan_in keeps its shift budget in every mode; outside shift the pin gate holds it off
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_output_delay {*}$core -max 4000 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}
# Outside shift the chains still run into the scan_in pins of lanes 1 to 3 from the lane ahead
# (lane 0's pins sit behind a scan_en gate, which case analysis holds low), but the lanes' timing
# views cannot see that scan_en holds their scan flops on D. Sign-off's equivalence check compares the stitched netlist with the RTL,
# which has no path from scan_in, with scan_en held low, so these paths are given two cycles there.
# The paths are named through the pins, which stay on the path when the lanes are read flat.
if {$sdc_mode ne "shift"} {
  set_multicycle_path -setup 2 -through [get_pins u_lane*/scan_in*]
  set_multicycle_path -hold 1 -through [get_pins u_lane*/scan_in*]
}

# asynchronous resets
set core_reset_bound 833
set mgmt_reset_bound 5000
if {$sdc_mode in {shift capture}} {
  set core_reset_bound 10000
  set mgmt_reset_bound 10000
}
# rst_n only clears the core reset synchronizer in functional operation, and in test modes it drives the
# core reset through the bypass at the tester's shift rate, so it is bounded to one cycle of that rate
# with its hold check cut
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# mgmt_rst_n does the same for the management half of the register port
set_max_delay -ignore_clock_latency $mgmt_reset_bound -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]
# the release of the synchronized core reset reaches the gated ready and valid outputs from the west
# column, but the lane resets hold those outputs low for the cycle after it (asserted as release_masked
# in dpr_ingress and dpr_egress), so the release has two cycles; its assertion is asynchronous
set release_stages [get_cells u_reset.core_stage*]
set gated_outputs [get_ports {hv_ready* oh_ready* pb_valid*}]
set_multicycle_path -setup 2 -from $release_stages -to $gated_outputs
set_multicycle_path -hold 1 -from $release_stages -to $gated_outputs
# trst_n clears the test access port asynchronously, as IEEE 1149.1 defines it, bounded to one tck cycle
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# register port crossings
# the request and acknowledge toggles pass through dpr_sync stages, and the fields and read data that they
# qualify are held meanwhile, so paths between clk and mgmt_clk are bounded to one core cycle, which keeps
# the held bits settled before the synchronized toggle selects them, with hold cut. The cross resets clear
# the other domain's two reset stages at once and are released through them, so the same bound holds
# their recovery.
# In shift both clocks come in phase from the tester's shift clock and chains pass from one domain to the
# other through lockup latches, so there the paths are timed as synchronous, hold included.
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency 833 -from [get_clocks mgmt_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks mgmt_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
}

# memory test crossings
# the run bit from the test access port and the done flag back pass through dpr_sync stages, and the fail
# flags are read only once done is seen, so paths between clk and tck get the same one-cycle bound
set_max_delay -ignore_clock_latency 833 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

unset sdc_mode
