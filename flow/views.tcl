source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)

# A session that holds both corners writes the fast view with the slow corner's minimum period,
# so the view stops unless its corner is the only one loaded.
if {[dict size $corner_tags] != 1 || [lindex $corner_tags 0] ne $corner} {
  error "views: the session holds the corners [dict keys $corner_tags], not $corner alone"
}

# The views' constraints leave out the input driving cells, which the timing model would
# otherwise count into every arc. Each corner writes its own copy, so that the two sessions
# can run side by side.
set sdc_file $build/views_$corner.sdc
set source [open $build/constraints_func.sdc]
set target [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# one extraction serves both corners, as the platform has a single RC model
set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $sdc_file
source $platform/setRC.tcl
read_spef -corner $corner $build/final.spef

write_timing_model -corner $corner -library_name prc_$corner $build/prc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $build/prc.lef
}
