source flow/setup.tcl
set ::clock_tree_built 1
load_stage e1_netlist
source eco/eco_lib.tcl
set block [ord::get_db_block]
set added [protect_unchanged]

# the repairs and margins of the routed stages. the new nets have no wires yet, so every net is
# estimated from placement; paths that the change did not touch may show misses here that the
# extracted layout does not have, and the repair cannot change them
estimate_parasitics -placement
set report $build/e2_repair.rpt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 20 -hold_margin 2 -hold_missed_only
legalize_new $added

estimate_parasitics -placement
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}
release_protection
save_stage e2_repair
