# clocks
# The tester shifts both chains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# shift mode
# the flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so the tester drives the resets directly
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ring_clk ports
# ring_rst_n is a plain input here, because test_mode passes it straight to the ring logic.
set ring_inputs [get_ports {ring_in_* ring_station_id[*] ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clk ports
# rst_n is timed as a plain input for the same reason.
set compute_inputs {
  layer_tdata[*] layer_tvalid layer_tlast layer_tuser[*]
  ant_tready
  csi_tdata[*] csi_tvalid csi_tlast
  rst_n scan_en test_mode
}
set compute_outputs {layer_tready ant_tdata[*] ant_tvalid ant_tlast ant_tuser[*] csi_tready}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend compute_inputs "scan_in\[$chain\]"
  lappend compute_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 3000 [get_ports $compute_inputs]
set_input_delay {*}$compute -min 0 [get_ports $compute_inputs]
set_output_delay {*}$compute -max 3000 [get_ports $compute_outputs]
set_output_delay {*}$compute -min 0 [get_ports $compute_outputs]

# clock domain crossings
if {![info exists ::period_ps]} {
  # the period of release 1.1, unless a grade's settings were read first
  source settings/prc.tcl
}
# No chain crosses between the clocks, and the functional crossings carry held data that a
# synchronized request or acknowledge qualifies, as in functional mode. They keep the
# one-clk-period bound of that mode.
set_max_delay -ignore_clock_latency $::period_ps -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are unrelated, so the held data needs no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same bound from clk to ring_clk
set_max_delay -ignore_clock_latency $::period_ps -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are unrelated, so the held data needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
