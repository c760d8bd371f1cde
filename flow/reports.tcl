proc write_reports {stage {parasitics placement}} {
  set file $::build/$stage.rpt
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_worst_slack -max > $file
  tee -append -file $file {report_wns}
  tee -append -file $file {report_tns}
  tee -append -file $file {report_worst_slack -min}
  tee -append -file $file {report_design_area}
  tee -append -file $file {report_checks -path_delay max -group_path_count 5 -format end}
  tee -append -file $file {report_checks -path_delay min -group_path_count 5 -format end}
  tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

proc read_extraction {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$stage.spef
  read_spef $::build/$stage.spef
}
