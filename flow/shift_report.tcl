source [file dirname [info script]]/setup.tcl

# timing of the final layout in scan shift, on the extracted parasitics of the final stage
set ::clock_tree_built 1
load_stage final $::env(SDC_SHIFT)
read_spef $build/final.spef
set report $build/final_shift.rpt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
