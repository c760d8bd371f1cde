lassign $argv build rtl_list sdc threads top
if {$top eq ""} {
  set top prc
}
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# the design's settings, release 1.1's unless a grade's are named
set settings_file settings/prc.tcl
if {[info exists ::env(DESIGN_SETTINGS)]} {
  set settings_file $::env(DESIGN_SETTINGS)
}
source $settings_file

# libraries
# LVT and SLVT cells at the slow corner, LVT first because the first file sets the units (ps,
# fF). The SRAM views, which exist only at the typical corner, come last.
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(SRAM_LIBS)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef

# cells kept out
# DFFHQx4 has no scan twin, so the scan swap in layout could not replace it.
set_dont_use $synthesis_dont_use

# sources
set rtl_files {}
set list_file [open $rtl_list r]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend rtl_files $line
  }
}
close $list_file
read_rtl -top $top {*}$rtl_files

# register handling
# Every register of the RTL keeps its name, its polarity and its place, so the sign-off
# comparison with the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit borders stay in the names of a flat netlist, for the per-unit counts, while logic is
# still optimised across them.
set_keep_hierarchy -all -across

# layout estimate
# SLVT cells must stay at most 25% of all cells, and synthesis has no hard cap. Counting an SLVT
# cell as 30% larger than its LVT twin (4% by default) keeps it to the paths that need it: about
# 5% of the cells, against 16% at the default. Paths between registers are also built 5% longer
# than the SDC says, as room for what placement and the clock tree lose.
set_layout_estimate -figures [list leak_price $synthesis_slvt_price derate $synthesis_derate]

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, and the tree will be balanced
# over gated branches too. A latency of zero has synthesis time them that way, where it would
# otherwise charge every port path with the estimated depth of the tree (151 ps).
set_clock_latency 0 [all_clocks]

synthesize -stages $build/synth_stages

# results
write_netlist -flat -paths $build/synth.v
write_hints $build/synth_hints
write_register_record -flat $build/synth_registers.tsv
report_results > $build/synth_results.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_checks -path_count 100000 -format end > $build/synth_ends.txt
report_checks -path_count 10 > $build/synth_paths.txt

# cells and area by unit
# The first level of a cell's name gives its unit, and lanes (u_precoder/g_lane[3].u_lane) are
# counted again on their own.
set counts [dict create]
foreach cell [get_cells *] {
  set parts [split [get_full_name $cell] /]
  set keys [list total]
  if {[llength $parts] == 1} {
    lappend keys (top)
  } else {
    lappend keys [lindex $parts 0]
  }
  if {[llength $parts] > 2 && [string match *u_lane [lindex $parts 1]]} {
    lappend keys [lindex $parts 0]/[lindex $parts 1]
  }
  set area [get_property $cell area]
  set slvt [string match *_SL [get_property $cell ref_name]]
  foreach key $keys {
    dict incr counts $key,cells
    dict incr counts $key,slvt $slvt
    dict set counts $key,area [expr {[dict exists $counts $key,area] ? [dict get $counts $key,area] + $area : $area}]
  }
}

set report [open $build/synth_units.txt w]
puts $report [format "%-28s %8s %10s %6s" unit cells area_um2 slvt%]
set names [lsort [lmap key [dict keys $counts *,cells] {string range $key 0 end-6}]]
foreach key [concat [lsearch -all -inline -not $names total] total] {
  set cells [dict get $counts $key,cells]
  puts $report [format "%-28s %8d %10.1f %6.1f" $key $cells [dict get $counts $key,area] [expr {100.0 * [dict get $counts $key,slvt] / $cells}]]
}
close $report

# worst path by unit
# Endpoints come worst first, so the first one seen of a unit is its worst.
set worst [dict create]
set ends [open $build/synth_ends.txt r]
foreach line [split [read $ends] \n] {
  if {![regexp {^Endpoint (\S+), slack ([-0-9.e]+)} $line -> endpoint slack]} {
    continue
  }
  set parts [split $endpoint /]
  set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top)"}]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $endpoint $slack]
  }
}
close $ends

set report [open $build/synth_unit_paths.txt w]
dict for {unit found} $worst {
  puts $report [format "%-20s %10s  %s" $unit [lindex $found 1] [lindex $found 0]]
}
close $report
dict for {unit found} $worst {
  report_checks -to [list [lindex $found 0]] >> $build/synth_unit_paths.txt
}

set slvt_share [expr {100.0 * [dict get $counts total,slvt] / [dict get $counts total,cells]}]
if {$slvt_share > 25.0} {
  puts stderr [format "ERROR: SLVT cells are %.1f%% of all cells, above the 25%% limit" $slvt_share]
  exit 1
}
