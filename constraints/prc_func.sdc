# clocks
if {![info exists ::period_ps]} {
  # the period of release 1.1, unless a grade's settings were read first
  source settings/prc.tcl
}
create_clock -name clk -period $::period_ps [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# functional mode
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are not bypassed in functional operation
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# layer symbols
set layer_inputs [get_ports {layer_tdata[*] layer_tvalid layer_tlast layer_tuser[*]}]
set_input_delay {*}$compute -max 285 $layer_inputs
set_input_delay {*}$compute -min 0 $layer_inputs
set_output_delay {*}$compute -max 285 [get_ports layer_tready]
set_output_delay {*}$compute -min 0 [get_ports layer_tready]

# antenna samples
set ant_outputs [get_ports {ant_tdata[*] ant_tvalid ant_tlast ant_tuser[*]}]
set_output_delay {*}$compute -max 355 $ant_outputs
set_output_delay {*}$compute -min 0 $ant_outputs
set_input_delay {*}$compute -max 355 [get_ports ant_tready]
set_input_delay {*}$compute -min 0 [get_ports ant_tready]

# reports, soundings and allocations
set csi_inputs [get_ports {csi_tdata[*] csi_tvalid csi_tlast}]
set_input_delay {*}$compute -max 320 $csi_inputs
set_input_delay {*}$compute -min 0 $csi_inputs
set_output_delay {*}$compute -max 320 [get_ports csi_tready]
set_output_delay {*}$compute -min 0 [get_ports csi_tready]

# configuration ring
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 3600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# station address strap
# ring_station_id is held by the top and read only by the ring station, so it is timed as a
# ring_clk input rather than declared static.
set_input_delay {*}$ring -max 285 [get_ports {ring_station_id[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_station_id[*]}]

# test ports
# Chain 15 is the ring_clk chain, the other fifteen run on clk.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $compute_scan_in]]
set_input_delay {*}$compute -max 285 $test_inputs
set_input_delay {*}$compute -min 0 $test_inputs
set_output_delay {*}$compute -max 285 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$ring -max 285 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 285 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer of its own
# clock. The test_mode bypass is built from kept cells, so case analysis removes it here, and
# each reset has one path, to the clear pins of its synchronizer. That path gets the time that a
# timed input of its clock has left after its 285 ps port budget (the period less 285 ps for rst_n,
# 8000 - 285 ps for ring_rst_n).
set_max_delay -ignore_clock_latency [expr {$::period_ps - 285}] -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency 7715 -from [get_ports ring_rst_n] -to [all_registers -async_pins]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Configuration moves from ring_clk to clk as a held copy that a synchronized request qualifies,
# so only the spread of its bits matters. It is bounded to one clk period, well inside the time
# of the two-flop synchronizer.
set_max_delay -ignore_clock_latency $::period_ps -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are unrelated, so the held data needs no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status counts and the acknowledge move from clk to ring_clk as held words that a synchronized
# acknowledge qualifies, under the same one-period bound.
set_max_delay -ignore_clock_latency $::period_ps -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are unrelated, so the held data needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
