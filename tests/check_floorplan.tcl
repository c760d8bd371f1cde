set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/2_place.odb"}]
set chains_expected [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 16}]
set flow_dir [file join [file dirname [info script]] .. flow]

read_db $database
set block [ord::get_db_block]

# a file's variables, read in an interpreter of its own, so that they overwrite none of the names here
proc read_values {file preset} {
  set reader [interp create]
  dict for {name value} $preset {
    $reader eval [list set $name $value]
  }
  $reader eval [list source $file]
  set values {}
  foreach name [$reader eval {info vars}] {
    if {![$reader eval [list array exists $name]]} {
      dict set values $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $values
}

proc need {file values names} {
  foreach name $names {
    if {![dict exists $values $name]} {
      error "check_floorplan: $file sets no $name"
    }
  }
}

# outline, aspect, stacking and pin sides come from the targets of the part that make names, so
# that a change of the settings, which the flow builds from, cannot move the goal with the layout
set part [expr {[info exists ::env(FLOORPLAN_PART)] ? $::env(FLOORPLAN_PART) : "wide"}]
set targets_file [file join [file dirname [info script]] floorplan targets.tcl]
array set target [read_values $targets_file [list part $part]]
need $targets_file [array get target] {core_aspect core_outline stacked_tall_macros pin_sides centre_pin}

# the part's settings: macro groups and places, which are the floorplan plan, the spare prefix,
# and the settings that the targets hold
set settings_file [expr {[info exists ::env(DESIGN_SETTINGS)] ? $::env(DESIGN_SETTINGS) : "settings/prc.tcl"}]
array set setting [read_values $settings_file {}]
need $settings_file [array get setting] {core_aspect core_outline core_size macro_groups macro_places stacked_tall_macros pin_sides}
set spare_prefix [expr {[info exists setting(spare_prefix)] ? $setting(spare_prefix) : ""}]
puts "check_floorplan: $database against the $part part's targets and $settings_file"
set passed 0
set failed 0

proc check {name condition detail} {
  if {$condition} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

# core and utilization
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check "core aspect" [near [expr {$core_width / $core_height}] $target(core_aspect) 0.01] \
  [format "%.3f x %.3f um, width over height %.3f against %.3f" $core_width $core_height \
    [expr {$core_width / $core_height}] $target(core_aspect)]

# outline fixed for the part
lassign $target(core_outline) outline_width outline_height
check "core outline" [expr {[near $core_width $outline_width 0.001] && [near $core_height $outline_height 0.001]}] \
  [format "%.3f x %.3f um against %.3f x %.3f" $core_width $core_height $outline_width $outline_height]

# the settings that size the core: the aspect, the outline, and a core size where one is given
check "core aspect of the settings" [near $setting(core_aspect) $target(core_aspect) 0.001] \
  [format "%.3f against %.3f" $setting(core_aspect) $target(core_aspect)]
set outlines [list $setting(core_outline)]
if {[llength $setting(core_size)]} {
  lappend outlines $setting(core_size)
}
set outline_faults 0
foreach outline $outlines {
  lassign $outline width height
  if {![near $width $outline_width 0.001] || ![near $height $outline_height 0.001]} {
    incr outline_faults
  }
}
check "core outline of the settings" [expr {$outline_faults == 0}] \
  "core_outline {$setting(core_outline)}, core_size {$setting(core_size)}, against {$target(core_outline)}"

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check "utilization" [expr {$utilization >= 0.64 && $utilization <= 0.80}] \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2), sized at 66 %% of the synthesized area" \
    [expr {100 * $utilization}] $cell_area $macro_area]

# macros
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# a macro's group: the first of the settings' groups whose master and pattern it matches
proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {group group_master pattern count} $::setting(macro_groups) {
    if {$master eq $group_master && [regexp $pattern $name]} {
      return $group
    }
  }
  return unknown
}

set groups [dict create]
set named [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]]
foreach entry $named {
  set inst [lindex $entry 1]
  dict lappend groups [group_of $inst] $inst
}
# orientations follow the columns: MY in even ones, R0 in odd ones
set orientations [dict create]
set places [dict create]
foreach {group columns place} $setting(macro_places) {
  dict set orientations $group [lmap column $columns {expr {$column % 2 ? "R0" : "MY"}}]
  dict set places $group $place
  dict set first_column $group [lindex $columns 0]
}
dict for {group expected} $orientations {
  set found {}
  if {[dict exists $groups $group]} {
    set found [lmap inst [dict get $groups $group] {$inst getOrient}]
  }
  check "macros $group" [expr {$found eq $expected}] "orientations {$found}, expected {$expected}"
}
check "macros unknown" [expr {![dict exists $groups unknown]}] "every macro belongs to a group of the settings"

# each macro on the site and row grid, inside the core, and flush with its place: the south edge,
# the north edge within one 2.16 um macro step, or within one step below its group's macro above
set top_gap 2.16
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set on_grid [expr {[near [expr {fmod($x0 - $core_x + 1e-6, 0.054)}] 0 2e-6] && [near [expr {fmod($y0 - $core_y + 1e-6, 0.27)}] 0 2e-6]}]
  set place [expr {[dict exists $places [group_of $inst]] ? [dict get $places [group_of $inst]] : ""}]
  if {$place eq "south"} {
    set flush [near $y0 $core_y 0.001]
  } elseif {$place eq "north"} {
    set flush [expr {$core_y + $core_height - $y1 >= 0 && $core_y + $core_height - $y1 < $top_gap}]
  } elseif {[regexp {^below (\S+)$} $place -> upper_group] && [dict exists $groups $upper_group]} {
    set flush 0
    foreach upper [dict get $groups $upper_group] {
      lassign [box_of $upper] ux0 uy0 ux1
      if {[near $ux0 $x0 0.001] && $uy0 - $y1 >= 0 && $uy0 - $y1 < $top_gap} {
        set flush 1
      }
    }
  } else {
    set flush 0
  }
  set inside [expr {$x0 >= $core_x - 1e-6 && $x1 <= $core_x + $core_width + 1e-6 && $y0 >= $core_y - 1e-6 && $y1 <= $core_y + $core_height + 1e-6}]
  check "macro place [$inst getName]" [expr {$on_grid && $flush && $inside}] \
    [format "(%.3f %.3f) %s, %s, grid %d, flush %d, inside %d" [expr {$x0 - $core_x}] [expr {$y0 - $core_y}] [$inst getOrient] $place $on_grid $flush $inside]
}

# groups that start in the first column stand at the west edge
dict for {group column} $first_column {
  if {$column == 0 && [dict exists $groups $group]} {
    lassign [box_of [lindex [dict get $groups $group] 0]] x0
    check "$group at west edge" [near $x0 $core_x 0.001] [format "x %.3f" [expr {$x0 - $core_x}]]
  }
}

# pins face each other across channels of at least 14 um, in each group's column pairs
dict for {group expected} $orientations {
  if {![dict exists $groups $group]} {
    continue
  }
  foreach left [dict get $groups $group] {
    if {[$left getOrient] ne "MY"} {
      continue
    }
    lassign [box_of $left] -> ly0 left_edge ly1
    set partner ""
    foreach right [dict get $groups $group] {
      lassign [box_of $right] right_edge ry0
      if {[$right getOrient] eq "R0" && $right_edge > $left_edge && [near $ry0 $ly0 0.001] \
          && ($partner eq "" || $right_edge < [lindex [box_of $partner] 0])} {
        set partner $right
      }
    }
    if {$partner ne ""} {
      set channel [expr {[lindex [box_of $partner] 0] - $left_edge}]
      check "channel $group [$left getName]" [expr {$channel >= 14.0 && $channel < 15.0}] [format "%.3f um" $channel]
    }
  }
}

# at most one tall macro under any point along the width, unless the part's targets allow stacking;
# stacked ones then leave at least 14 um of rows between them
set tall [lmap inst $macros {expr {[um [[$inst getMaster] getHeight]] > 80 ? $inst : [continue]}}]
set overlaps 0
set close_stacks 0
foreach a $tall {
  foreach b $tall {
    if {$a ne $b} {
      lassign [box_of $a] ax0 ay0 ax1 ay1
      lassign [box_of $b] bx0 by0 bx1 by1
      if {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 != $by0} {
        incr overlaps
        if {max($by0 - $ay1, $ay0 - $by1) < 14.0} {
          incr close_stacks
        }
      }
    }
  }
}
if {$target(stacked_tall_macros)} {
  check "stacked tall macros" [expr {$close_stacks == 0}] \
    "[expr {$overlaps / 2}] pairs of 84 um macros share a column, as the part's targets allow; [expr {$close_stacks / 2}] with under 14 um of rows between"
} else {
  check "stacked tall macros" [expr {$overlaps == 0}] "[expr {$overlaps / 2}] pairs of 84 um macros share a column"
}
check "stacked tall macros of the settings" [expr {!$setting(stacked_tall_macros) == !$target(stacked_tall_macros)}] \
  "stacked_tall_macros $setting(stacked_tall_macros) against $target(stacked_tall_macros)"

# side by side, macro obstructions keep the wide-metal spacing of M4
set close {}
foreach a $macros {
  foreach b $macros {
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$a ne $b && $ay0 < $by1 && $by0 < $ay1 && $gap >= 0 && $gap < 0.072 - 1e-6} {
      lappend close [format "%s %.3f" [$b getName] $gap]
    }
  }
}
check "macro spacing" [expr {[llength $close] == 0}] "[llength $close] macros under 0.072 um from a neighbour [lrange $close 0 2]"

# rows, halos and taps
set narrow 0
set tapless 0
set halo_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    incr narrow
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] \
        && [$box yMin] < [$macro yMax] + [ord::microns_to_dbu 0.5] && [$macro yMin] - [ord::microns_to_dbu 0.5] < [$box yMax]} {
      incr halo_faults
    }
  }
}
check "row widths" [expr {$narrow == 0}] "$narrow rows under 14 um"
check "macro halos" [expr {$halo_faults == 0}] "$halo_faults rows inside a macro or its 0.5 um halo"

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best 1e12
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      set best [expr {min($best, abs($tap - $x))}]
    }
  }
  if {[um $best] > 30.0} {
    incr far
  }
}
check "tap distance" [expr {$placed > 0 && $far == 0}] "$far of $placed placed cells over 30 um from a tap in their row"

# pin sides
set die [$block getDieArea]
proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set side $name
      set least $distance
    }
  }
  return $side
}

# the first side whose glob patterns match a port's name
proc planned_side {plan name} {
  foreach {side patterns} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# the flow places clk at the south edge apart from the settings' sides
set settings_plan [concat $setting(pin_sides) {bottom clk}]
foreach {file plan} [list $targets_file $target(pin_sides) $settings_file $settings_plan] {
  foreach {side patterns} $plan {
    if {$side ni {left right bottom top}} {
      error "check_floorplan: $file names a pin side '$side'"
    }
  }
}

set misplaced {}
set replanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected [planned_side $target(pin_sides) $name]
  if {$expected eq "" || [side_of $bterm] ne $expected} {
    lappend misplaced "$name ([side_of $bterm], expected $expected)"
  }
  set planned [planned_side $settings_plan $name]
  if {$planned ne $expected} {
    lappend replanned "$name ($planned, expected $expected)"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
check "pin sides of the settings" [expr {[llength $replanned] == 0}] \
  "[llength $replanned] ports on another side than the targets' [lrange $replanned 0 4]"

# the centre pin, along its edge
set centre_pin $target(centre_pin)
set centre_side [planned_side $target(pin_sides) $centre_pin]
set centre_term [$block findBTerm $centre_pin]
if {$centre_term eq "NULL" || $centre_side eq ""} {
  check "$centre_pin pin" 0 "no such port, or none of the targets' sides names it"
} else {
  set axis [expr {$centre_side in {left right} ? "y" : "x"}]
  set pin_box [$centre_term getBBox]
  set pin_at [um [expr {([$pin_box ${axis}Min] + [$pin_box ${axis}Max]) / 2}]]
  set centre_at [um [expr {([$die ${axis}Min] + [$die ${axis}Max]) / 2}]]
  set edge_name [dict get {left west right east bottom south top north} $centre_side]
  check "$centre_pin pin" [near $pin_at $centre_at 1.0] \
    [format "%s %.2f um, centre of the %s edge %.2f um" $axis $pin_at $edge_name $centre_at]
}

# routing and supply layers
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        lappend high [$net getName]
      }
    }
  }
}
check "layers of pins and grid" [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins or supply nets above M7"
set settings {}
foreach script [glob $flow_dir/*.tcl] {
  set text [read [set handle [open $script]]]
  close $handle
  foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    lappend settings $layers
  }
}
set above [lsearch -all -inline -not -regexp $settings {-M[1-7]$}]
check "routing layer settings" [expr {[llength $settings] > 0 && [llength $above] == 0}] "signal layers {$settings} in flow/"

# scan chains, traced from each scan_in through buffers, inverters and scan flops
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# the repairs after routing may also use the kit's clock inverters (CKINVDC) on data nets, as
# the shift check's tracer allows
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# the flop behind a D input through buffers and inverters only
proc flop_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# pins, other than scan inputs, that this net reaches through buffers and inverters
proc loads_ahead {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      lappend found {*}[loads_ahead [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {$pin ne "SI"} {
      lappend found [list $inst $pin]
    }
  }
  return $found
}

# scan inputs and output ports that a net reaches through buffers and inverters
proc scan_reach {net {depth 0}} {
  set flops {}
  set ports {}
  if {$net eq "NULL" || $depth > 16} {
    return [list $flops $ports]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      lassign [scan_reach [[$inst findITerm Y] getNet] [expr {$depth + 1}]] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr scan_flops
  }
}

set on_chain [dict create]
set synchronizers 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chains_expected} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in port"
    continue
  }
  set net [$port getNet]
  set flops {}
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_reach $net] next_flops ports
    if {[llength $next_flops] == 0} {
      set ended [join $ports]
      break
    }
    if {[llength $next_flops] > 1} {
      set ended "a fork into [llength $next_flops] scan inputs"
      break
    }
    set inst [lindex $next_flops 0]
    if {[dict exists $on_chain $inst]} {
      lappend chain_faults "[$inst getName] is on two chains"
      break
    }
    dict set on_chain $inst $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  # the last flop may be a port register, whose output then also drives its functional port; no
  # other chain's scan_out may be reached
  set other_scan [lsearch -all -inline -glob [lsearch -all -inline -not -exact $ended "scan_out\[$chain\]"] scan_out*]
  if {"scan_out\[$chain\]" ni $ended || [llength $other_scan]} {
    lappend chain_faults "chain $chain ends at '$ended' after [llength $flops] flops"
  }
  lappend lengths [llength $flops]

  set domain [expr {$chain == $chains_expected - 1 ? "ring_clk" : "clk"}]
  set crossing 0
  foreach inst $flops {
    if {[clock_root [$inst findITerm CLK]] ne $domain} {
      incr crossing
    }
  }
  if {$crossing} {
    lappend chain_faults "chain $chain has $crossing flops off $domain"
  }

  # a synchronizer's first stage, a flop that takes a foreign flop's output and feeds one flop
  # only, is followed by its own second stage
  foreach inst $flops follower [lrange $flops 1 end] {
    set source [flop_behind [[$inst findITerm D] getNet]]
    if {$source eq "" || [clock_root [$source findITerm CLK]] eq $domain} {
      continue
    }
    set loads [loads_ahead [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D" || ![is_flop [lindex $loads 0 0]]} {
      continue
    }
    incr synchronizers
    if {$follower ne [lindex $loads 0 0]} {
      lappend chain_faults "chain $chain: synchronizer stage [$inst getName] is followed by '[expr {$follower eq "" ? "scan_out" : [$follower getName]}]'"
    }
  }
}

check "scan chain count" [expr {[llength $lengths] == 16}] "[llength $lengths] chains traced, 16 planned"
check "scan chains whole" [expr {[llength $chain_faults] == 0}] \
  "[llength $chain_faults] faults [lrange $chain_faults 0 3], $synchronizers synchronizer first stages"
set compute_lengths [lrange $lengths 0 end-1]
set spread [expr {[llength $compute_lengths] ? [tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths] : -1}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
check "scan chain lengths" [expr {$spread >= 0 && $spread <= 2 && $shortest > 0}] \
  "clk chains {$compute_lengths}, ring_clk chain [lindex $lengths end]"
check "scan flops stitched" [expr {$scan_flops > 0 && [dict size $on_chain] == $scan_flops}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain"

# flops and latches without scan. the kit has no scan flop with an asynchronous clear, so the
# reset synchronizers' flops stay plain (test_mode bypasses them), and the spare flops stay off the
# chains; both are counted apart. settings without a spare prefix exempt no flop
set sequential [dict create]
set plain {}
set synchronizer_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $sequential $master]} {
    set name [$master getName]
    dict set sequential $master [expr {![$master isBlock] && ![regexp {^(SDF|ICG)} $name]
      && ([regexp {^(DFF|DHL|DLL)} $name] || [$master findMTerm CLK] ne "NULL")}]
  }
  if {![dict get $sequential $master]} {
    continue
  }
  if {$spare_prefix ne "" && [string match "${spare_prefix}*" [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^u_(ring_)?reset_sync[./]} [$inst getName]] && [string match DFFASR* [$master getName]]} {
    incr synchronizer_flops
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
check "plain flops" [expr {[llength $plain] == 0}] \
  "[llength $plain] flops or latches without scan[expr {[llength $plain] ? " [lrange $plain 0 2]" : ""}], beside $synchronizer_flops reset synchronizer flops and $spare_flops spare flops (prefix '$spare_prefix')"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
