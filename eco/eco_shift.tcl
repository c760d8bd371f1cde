source flow/setup.tcl

# hold in scan shift, in a session of its own with the shift constraints, as shift_hold.tcl
set ::clock_tree_built 1
load_stage e2_repair $::env(SDC_SHIFT)
source eco/eco_lib.tcl
set block [ord::get_db_block]
set added [protect_unchanged]

estimate_parasitics -placement
set report $build/e2_shift.rpt
tee -file $report {report_worst_slack -min}
repair_timing -hold -hold_margin 3 -hold_missed_only
legalize_new $added
estimate_parasitics -placement
tee -append -file $report {report_worst_slack -min}
release_protection
save_stage e2_shift
