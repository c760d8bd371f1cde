# placed area by unit of a layout, for the region table of a floorplan plan
#
# A cell belongs to the unit whose hierarchy prefix its name carries. Cells that the flow added
# under no unit's name (repair and hold buffers, clock buffers, tie cells) take the unit of the
# cells that they drive, by majority and through chains of such cells, and where nothing they
# drive has a unit, the unit of their drivers. Taps and fill count apart.
#
# UNIT_DB: the database, UNIT_REPORT: the report to write
read_db $::env(UNIT_DB)
set block [ord::get_db_block]

# units in the order of the report; the first pattern that matches a name decides
set units {
  lanes           {^u_precoder[./]g_lane}
  output_stage    {^u_precoder[./]u_output_stage[./]}
  alloc_table     {^u_precoder[./]u_alloc_table[./]}
  layer_buffer    {^u_precoder[./]u_layer_buffer[./]}
  sequencer       {^u_precoder[./]u_sequencer[./]}
  weight_loader   {^u_precoder[./]u_weight_loader[./]}
  precoder_top    {^u_precoder[./]}
  beam_search     {^u_beam_search[./]}
  combiner        {^u_combiner[./]}
  coef_store      {^u_coef_store[./]}
  channel_store   {^u_channel_store[./]}
  csi_intake      {^u_csi_intake[./]}
  control         {^u_(control|reset_sync|ring_reset_sync)[./]}
}

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set unit_of [dict create]
set added {}
set physical_area [dict create TAPCELL 0.0 fill 0.0]
set physical_count [dict create TAPCELL 0 fill 0]
set macro_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> kind]} {
    set kind [expr {$kind eq "TAPCELL" ? "TAPCELL" : "fill"}]
    dict set physical_area $kind [expr {[dict get $physical_area $kind] + [um2 $master]}]
    dict incr physical_count $kind
    continue
  }
  set found ""
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      set found $unit
      break
    }
  }
  if {[$master isBlock]} {
    dict incr macro_count [expr {$found eq "" ? "none" : $found}]
    continue
  }
  if {$found eq ""} {
    lappend added $inst
  } else {
    dict set unit_of $inst $found
    dict set named $inst 1
  }
}

# the units of the instances on the other side of an instance's nets
proc neighbour_units {inst direction} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set own_output [$iterm isOutputSignal]
    if {($direction eq "loads") != $own_output} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {($direction eq "loads" && [$other isInputSignal]) || ($direction eq "drivers" && [$other isOutputSignal])} {
        if {[dict exists $::unit_of $peer]} {
          dict incr votes [dict get $::unit_of $peer]
        }
      }
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

foreach direction {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $added {
      set unit [neighbour_units $inst $direction]
      if {$unit eq ""} {
        lappend left $inst
      } else {
        dict set unit_of $inst $unit
        set changed 1
      }
    }
    set added $left
  }
}

set area [dict create]
set count [dict create]
set own_area [dict create]
foreach {unit pattern} $units {
  dict set area $unit 0.0
  dict set own_area $unit 0.0
  dict set count $unit 0
}
dict for {inst unit} $unit_of {
  set cell [um2 [$inst getMaster]]
  dict set area $unit [expr {[dict get $area $unit] + $cell}]
  dict incr count $unit
  if {[dict exists $named $inst]} {
    dict set own_area $unit [expr {[dict get $own_area $unit] + $cell}]
  }
}
set unassigned_area 0.0
foreach inst $added {
  set unassigned_area [expr {$unassigned_area + [um2 [$inst getMaster]]}]
}

set handle [open $::env(UNIT_REPORT) w]
puts $handle "placed area by unit of $::env(UNIT_DB), written by flow/unit_areas.tcl"
puts $handle "own: cells under the unit's name; added: repair, hold, clock and tie cells by what they drive"
puts $handle [format "%-14s %7s %6s %9s %9s %9s %9s" unit cells macros own_um2 added_um2 total_um2 at_70pct]
set total 0.0
set total_cells 0
foreach {unit pattern} $units {
  set unit_area [dict get $area $unit]
  set total [expr {$total + $unit_area}]
  incr total_cells [dict get $count $unit]
  set macros [expr {[dict exists $macro_count $unit] ? [dict get $macro_count $unit] : 0}]
  puts $handle [format "%-14s %7d %6d %9.1f %9.1f %9.1f %9.1f" $unit [dict get $count $unit] $macros \
    [dict get $own_area $unit] [expr {$unit_area - [dict get $own_area $unit]}] $unit_area [expr {$unit_area / 0.7}]]
}
puts $handle [format "%-14s %7d %6s %9s %9s %9.1f %9.1f" "all units" $total_cells "" "" "" $total [expr {$total / 0.7}]]
puts $handle [format "%-14s %7d %6s %9s %9s %9.1f" "no unit" [llength $added] "" "" "" $unassigned_area]
puts $handle [format "%-14s %7d %6s %9s %9s %9.1f %9.1f" "taps" [dict get $physical_count TAPCELL] "" "" "" \
  [dict get $physical_area TAPCELL] [dict get $physical_area TAPCELL]]
puts $handle [format "%-14s %7d %6s %9s %9s %9.1f" "fill" [dict get $physical_count fill] "" "" "" [dict get $physical_area fill]]
close $handle
puts [read [set handle [open $::env(UNIT_REPORT)]]]
close $handle
if {[llength $added]} {
  puts "unit areas: [llength $added] cells without a unit, such as [lrange [lmap inst $added {$inst getName}] 0 4]"
}
