source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 3_cts

# global route, with repair on its parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/4_route_congestion.rpt
estimate_parasitics -global_routing
# Hold is repaired to 2 ps and no further from here on. Sign-off's timer read run 5's worst hold
# end at FF 0.7 ps below this flow's extraction (4.6 against 5.3 ps), so the routed stages keep
# 2 ps; -hold_missed_only leaves ends that meet it unpadded.
# Setup is repaired to 20 ps. Without a margin the repair stops once no end misses 0, and where
# it stops is chance: the lane multiplier paths came out at +20 ps in 7H and at +9 ps in
# attempt 7I, whose only change was the place of two SRAM clock buffers
# (runs/07-hold-recovery.rst). Release 1.0 signed off at +23.3 ps.
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin_ps -hold_margin $route_hold_margin_ps \
  -hold_missed_only
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/4_route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this must find nothing
set antenna_violations [check_antennas -report_file $build/4_route_antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations"
}

save_stage 4_route
source [file dirname [info script]]/reports.tcl
read_extraction 4_route
write_reports 4_route extracted
