source [file dirname [info script]]/setup.tcl

# scan paths are timed only in shift, where scan_en is high, so their hold is repaired in a
# session of its own with the shift constraints
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage $::env(SDC_SHIFT)
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

tee -file $build/${stage}_shift.rpt {report_worst_slack -min}
tee -append -file $build/${stage}_shift.rpt {report_checks -path_delay min -group_path_count 5 -format end}
save_stage $stage
