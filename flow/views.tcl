source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)

# The views' constraints leave out the input driving cells, which the timing model would
# otherwise count into every arc.
set sdc_file $build/views.sdc
set source [open $::env(SDC_FUNC)]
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

write_timing_model -corner $corner -library_name prc_$corner $build/prc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $build/prc.lef
}
