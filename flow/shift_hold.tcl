source [file dirname [info script]]/setup.tcl

# The hold checks at the SI and D pins hold in both modes, since the scan flop's timing checks do
# not depend on scan_en, so the functional repair has mended the scan links already. Shift
# differs in its port budgets and in the reset synchronizers, which test_mode bypasses, and those
# ends are repaired here in a session of its own with the shift constraints. Run 5 repaired here
# to 10 ps, which padded 5,474 scan links that met hold without delay (runs/07-hold-recovery.rst);
# the margin is now that of the functional repair.
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage $::env(SDC_SHIFT)
estimate_parasitics -placement
repair_timing -hold -hold_margin 3 -hold_missed_only
detailed_placement
check_placement -verbose

tee -file $build/${stage}_shift.rpt {report_worst_slack -min}
tee -append -file $build/${stage}_shift.rpt {report_checks -path_delay min -group_path_count 5 -format end}
save_stage $stage
