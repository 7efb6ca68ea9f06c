if {![info exists sdc_mode]} {
  set sdc_mode func
}

# clock
set clk_period 833
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# scan_en is held low outside shift; in shift it stays free, so that the scan enable itself and the
# capture edge between shifts are timed
if {$sdc_mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Hold budgets split with the top. An input's -min is the least time after the lane registers' mean
# clock arrival at which the top can change it, so the lane needs hold delay only beyond that. Each
# figure is held under the least arrival that flat timing of the top at FF read on the routed top of
# r10 with the lane of r08 (ps after the lane's mean): rst 267.7, hv_ 25.9, oh_ 32.1, tp_data 60.8,
# tp_valid 90.7, tp_beat 16.9, scan_in 489.7. Their causes: the lane resets leave a pipeline of
# registers in the strips; the streams leave the top's input staging registers beside each lane;
# tp_data leaves the template register after the rotation multiplexer; and every scan_in follows a lockup
# latch, which passes its bit at the falling edge, half a period after the mean. dr_, bist_ and
# pb_credit read down to -17.2 ps there and keep 0. Flat timing across both levels at FF checks these
# budgets on every run.
set hold_from_top_ps [dict create rst 100 stream 20 tp_data 40 tp_control 10]

# lane reset, from the top's last lane reset register
set_input_delay {*}$core -max [expr {0.18 * $clk_period}] [get_ports rst]
set_input_delay {*}$core -min [dict get $hold_from_top_ps rst] [get_ports rst]

# header vectors and original headers, to and from the top's input staging
set stream_inputs [get_ports {hv_data* hv_meta* hv_last hv_valid oh_data* oh_last oh_valid}]
set_input_delay {*}$core -max [expr {0.18 * $clk_period}] $stream_inputs
set_input_delay {*}$core -min [dict get $hold_from_top_ps stream] $stream_inputs
set_output_delay {*}$core -max [expr {0.36 * $clk_period}] [get_ports {hv_ready oh_ready}]
set_output_delay {*}$core -min 0 [get_ports {hv_ready oh_ready}]

# template beats, from the template register
set_input_delay {*}$core -max [expr {0.74 * $clk_period}] [get_ports tp_data*]
set_input_delay {*}$core -min [dict get $hold_from_top_ps tp_data] [get_ports tp_data*]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports {tp_beat* tp_valid}]
set_input_delay {*}$core -min [dict get $hold_from_top_ps tp_control] [get_ports {tp_beat* tp_valid}]
set_output_delay {*}$core -max [expr {0.36 * $clk_period}] [get_ports tp_release]
set_output_delay {*}$core -min 0 [get_ports tp_release]

# packet buffer, to and from the top's output staging
set buffer_outputs [get_ports {pb_data* pb_side* pb_valid}]
set_output_delay {*}$core -max [expr {0.36 * $clk_period}] $buffer_outputs
set_output_delay {*}$core -min 0 $buffer_outputs
set_input_delay {*}$core -max [expr {0.18 * $clk_period}] [get_ports pb_credit]
set_input_delay {*}$core -min 0 [get_ports pb_credit]

# descriptor access, from the register port
set descriptor_inputs [get_ports {dr_hold dr_read dr_write dr_addr* dr_wdata*}]
set_input_delay {*}$core -max [expr {0.54 * $clk_period}] $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max [expr {0.54 * $clk_period}] [get_ports dr_rdata*]
set_output_delay {*}$core -min 0 [get_ports dr_rdata*]

# collar bus, from the memory test sequencer
set collar_inputs [get_ports {bist_run bist_enable bist_write bist_addr* bist_data bist_clear}]
set_input_delay {*}$core -max [expr {0.54 * $clk_period}] $collar_inputs
set_input_delay {*}$core -min 0 $collar_inputs
set_output_delay {*}$core -max [expr {0.54 * $clk_period}] [get_ports bist_fail*]
set_output_delay {*}$core -min 0 [get_ports bist_fail*]

# scan chains, between lockup latches that open on the falling edge
set_input_delay {*}$core -max [expr {0.72 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core -min [expr {0.30 * $clk_period}] [get_ports scan_in*]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.72 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Outside shift the chain's end leaves a lockup latch that opens on the falling edge, and its
# only loads are the next lane's scan inputs, ignored while scan_en is low, and the top's
# scan_out gate, which scan_en holds low (asserted as scan_pins_quiet in fernbird_dpr), so
# nothing samples it at the core rate and it is given two cycles.
if {$sdc_mode ne "shift"} {
  set_multicycle_path -setup 2 -to [get_ports scan_out*]
  set_multicycle_path -hold 1 -to [get_ports scan_out*]
}

unset sdc_mode
