source [file dirname [info script]]/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_verilog $::env(SYNTH_NETLIST)
link_design prc
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# core size from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.66
set aspect $core_aspect
set site_width 0.054
# SRAM pins sit on M4 tracks only where a macro's y is a multiple of 2.16 um, the common step
# of rows (0.27) and M4 tracks (0.048). the margin and the core height are whole steps, so the
# macros at the bottom edge and the 84 um ones at the top edge meet both grids
set macro_step 2.16
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
set core_height [expr {round($core_height / $macro_step) * $macro_step}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
# a grade keeps the outline of the release that it replaces
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}
set margin $macro_step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# macros by group: each group takes the macros of its master whose names match its pattern, in the
# order of the settings' macro_groups, and must find its count
set block [ord::get_db_block]
set claimed {}
foreach {group master pattern count} $macro_groups {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name] && $name ni $claimed} {
      lappend found $name
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "floorplan: expected $count macros for $group, found [llength $found]: $found"
  }
  set macros_of($group) $found
  lappend claimed {*}$found
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $claimed} {
    error "floorplan: macro [$inst getName] belongs to no group of the settings"
  }
}

# macro columns count from the west edge of the core. Even columns hold MY macros and odd ones R0,
# so that a column pair puts the pin edges of an MY and an R0 macro across a channel whose rows
# are at least 14 um long, the shortest that still gets taps; the pairs stand back to back.
# rows stop one site short of a macro, so that rail ends keep clear of its obstructions
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $claimed 0]] getMaster] getWidth]]
set channel 14.0
set row_halo $site_width
proc on_grid {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc facing {x} {
  set row_start [on_grid [expr {$x + $::macro_width + $::row_halo}] $::site_width]
  on_grid [expr {$row_start + $::channel + $::row_halo}] $::site_width
}

# macros side by side keep the 0.072 um that M4 asks beside wide metal, because their
# obstructions cover M1 to M4 up to the edge
set macro_gap 0.072
proc column_x {column} {
  if {$column == 0} {
    return 0.0
  }
  set previous [column_x [expr {$column - 1}]]
  if {$column % 2} {
    return [facing $previous]
  }
  on_grid [expr {$previous + $::macro_width + $::macro_gap}] $::site_width
}

proc place_at {name x y orientation} {
  # places count from the core's corner, and an MY macro keeps its lower-left corner there
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# each group's macros take the settings' columns in name order: at the south edge, at the north
# edge as high as the macro grid allows, or below another group's macro in the same column, on
# the macro grid. Each placed macro is kept as {x y width height column place} in core microns
set placed_macros {}
foreach {group columns place} $macro_places {
  foreach name $macros_of($group) column $columns {
    if {$name eq "" || $column eq ""} {
      error "floorplan: group $group has [llength $macros_of($group)] macros and [llength $columns] columns"
    }
    set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
    set x [column_x $column]
    switch -regexp -matchvar match -- $place {
      {^south$} {
        set y 0
      }
      {^north$} {
        set y [expr {floor(($core_height - $height) / $macro_step) * $macro_step}]
      }
      {^below (\S+)$} {
        set above ""
        foreach entry $placed_macros {
          if {[lindex $entry 6] eq [lindex $match 1] && [lindex $entry 4] == $column} {
            set above $entry
          }
        }
        if {$above eq ""} {
          error "floorplan: no macro of [lindex $match 1] in column $column to place $name below"
        }
        set y [expr {floor(([lindex $above 1] - $height) / $macro_step) * $macro_step}]
      }
      default {
        error "floorplan: unknown place '$place' for $group"
      }
    }
    place_at $name $x $y [expr {$column % 2 ? "R0" : "MY"}]
    lappend placed_macros [list $x $y $macro_width $height $column $place $group]
  }
}

# rows, taps and endcaps
# the halo above and below keeps cells off the macros' supply pins on M4
set macro_halo_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo \
  -halo_width_y $macro_halo_y

source [file dirname [info script]]/pdn.tcl

# pins
set_routing_layers -signal M2-M7 -clock M4-M7
# the pins of a side take the longest stretch of its die edge that no macro at that edge of the
# core stands in front of, 1 um clear of the macros and of the die's corners. A stretch is
# {start end} along the edge, in core microns
proc edge_stretches {side} {
  set blocked {}
  foreach entry $::placed_macros {
    lassign $entry x y width height
    switch $side {
      left   { set at [expr {$x == 0}];                                  set span [list $y $height] }
      right  { set at [expr {abs($x + $width - $::core_width) < 1e-6}]; set span [list $y $height] }
      bottom { set at [expr {$y == 0}];                                  set span [list $x $width] }
      top    { set at [expr {[lindex $entry 5] eq "north"}];             set span [list $x $width] }
    }
    if {$at} {
      lappend blocked $span
    }
  }
  # a stretch starts after a macro, given as {start length}, or at the die's corner, given as {}
  set free {}
  set after {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span start length
    set reached [expr {[llength $after] ? [lindex $after 0] + [lindex $after 1] : 0}]
    if {$start > $reached} {
      lappend free [list $after $start]
    }
    if {[expr {$start + $length}] > $reached} {
      set after $span
    }
  }
  lappend free [list $after {}]
  return $free
}

proc pin_region {side} {
  set die_end [expr {$side in {left right} ? $::die_height : $::die_width}]
  set best ""
  set best_length -1
  foreach stretch [edge_stretches $side] {
    lassign $stretch after end
    if {[llength $after]} {
      lassign $after start length
      set low [expr {$::margin + $start + $length + 1.0}]
    } else {
      set low 1.0
    }
    set high [expr {$end eq "" ? $die_end - 1.0 : $::margin + $end - 1.0}]
    if {$high - $low > $best_length} {
      set best "$low-$high"
      set best_length [expr {$high - $low}]
    }
  }
  return $best
}

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

set_io_pin_constraint -region left:[pin_region left] -pin_names [get_ports [dict get $pin_sides left]]
set_io_pin_constraint -region right:[pin_region right] -pin_names [get_ports [dict get $pin_sides right]]
set_io_pin_constraint -region bottom:[pin_region bottom] -pin_names [get_ports [dict get $pin_sides bottom]]
set_io_pin_constraint -region top:[pin_region top] -pin_names [get_ports [dict get $pin_sides top]]
foreach side {left right bottom top} {
  puts "floorplan: pins [dict get $pin_sides $side] on the $side edge, [pin_region $side] um"
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# a grade takes every signal pin from the layout of the release it replaces, because the pin
# placer's choice follows the netlist
proc copy_pins {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set block [ord::get_db_block]
  set copied 0
  foreach entry [regexp -all -inline {\n    - \S+ \+ NET [^;]*;} $section] {
    if {[regexp {\+ SPECIAL} $entry]} {
      continue
    }
    regexp {^\s*- (\S+)} $entry -> name
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] || \
        ![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
      error "floorplan: pin $name of $def_file is not one placed shape"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: no port $name for the pin of $def_file"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set box {}
    foreach {offset corner} [list $x $x0 $y $y0 $x $x1 $y $y1] {
      lappend box [ord::microns_to_dbu [expr {double($offset + $corner) / $def_units}]]
    }
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
    # the database calls a fixed pin FIRM
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  puts "floorplan: $copied pins copied from $def_file"
}
if {$pins_from ne ""} {
  copy_pins $pins_from
}

source [file dirname [info script]]/scan_swap.tcl

save_stage 1_floorplan
