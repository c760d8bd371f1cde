source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 3_cts

# global route, with repair on its parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/4_route_congestion.rpt
estimate_parasitics -global_routing
# hold keeps no margin from here on, because the tree stage left 5 ps and a margin at every
# stage pads again thousands of ends that lost a picosecond to the routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0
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
