source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# first placement, for the scan stitch
set density 0.62
global_placement -density $density
source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
source [file dirname [info script]]/regions.tcl
report_regions $build/2_place_regions.rpt
report_density $build/2_place_density.rpt 10.0
estimate_parasitics -placement

# port buffers and electrical repair
# scan_en and test_mode are under case analysis in the functional constraints, so their
# trees come from -case_ports
buffer_ports
repair_design -case_ports
detailed_placement
check_placement -verbose

source [file dirname [info script]]/reports.tcl
write_reports 2_place
save_stage 2_place
