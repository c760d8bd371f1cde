source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_eco

# filler of both thresholds and no decap, because decap cells put in after routing can break
# spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

source [file dirname [info script]]/reports.tcl
read_extraction final
set report $build/final.rpt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_wns}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_design_area}
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_power -corner slow}

# static drop, with the supply fed at the M7 pins
foreach net {VDD VSS} {
  tee -append -file $report [list analyze_power_grid -net $net -corner slow -fed_at_ports \
    -voltage_file $build/final_ir_$net.csv]
}
