# deliberate test bug: the fast view is written in a session that holds both corners
source flow/setup.tcl

set sdc_file $build/views_both_corners.sdc
set source [open $build/constraints_func.sdc]
set target [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $sdc_file
source $platform/setRC.tcl
read_spef $build/final.spef
write_timing_model -corner fast -library_name prc_fast $build/handoff/prc_fast.lib
