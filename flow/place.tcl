source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# a grade's port registers beside their pins
source [file dirname [info script]]/port_registers.tcl
if {[llength $port_register_ports]} {
  place_port_registers $port_register_ports
}

# first placement, for the scan stitch
global_placement -density $placement_density
source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $placement_density
if {$spare_pitch_um > 0} {
  source [file dirname [info script]]/spares.tcl
  place_spares
}
release_port_registers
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

# setup repair ahead of the tree
# A clock gate stands near the root of its branch, so once the tree is built its clock comes
# about 100 ps ahead of the registers (102 ps at the output gate in run 4). Its enable is timed
# that early here, so that the port paths into gates (ant_tready, layer_tvalid, csi_tvalid) are
# built short before the tree, when cells can still move.
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set_clock_latency -$gate_clock_lead_ps $gate_clock_pins
repair_timing -setup
unset_clock_latency $gate_clock_pins
detailed_placement
check_placement -verbose

source [file dirname [info script]]/reports.tcl
write_reports 2_place
save_stage 2_place
