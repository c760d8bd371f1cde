source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_route
set block [ord::get_db_block]

# timing from the routed wires
source [file dirname [info script]]/reports.tcl
read_extraction 4_route
report_worst_slack -max
report_worst_slack -min

# every net's pins and their places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Sign-off's timer keeps the slew of nets under case analysis, but the repairs here skip them,
# so the scan_en tree was never repaired on its routed wires: a BUFx2 in run 5's first layout
# drove 47 fF to 329 ps at the flops' SE pins, over the 320 ps limit. The tree is repaired
# with scan_en and test_mode free, and they are held again for the timing repair.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 10
set_case_analysis 0 $test_ports
# the hold margin of the routed stages (route.tcl)
repair_timing -setup -hold -hold_margin $route_hold_margin_ps -hold_missed_only

# SLVT cells with setup slack to spare go back to LVT
source [file dirname [info script]]/vt_recover.tcl
recover_vt $vt_recovery_keep_ps

# cells that kept their size are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets whose pins changed or moved are removed, so the router rebuilds only those
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 5_eco
read_extraction 5_eco
write_reports 5_eco extracted
