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
set aspect 1.3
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

# macros by master and hierarchy
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set weight_store [macros_of fakeram_256x128 {^u_precoder[./].*weight}]
set layer_buffer {}
foreach name [macros_of fakeram_256x128 {^u_precoder[./]}] {
  if {$name ni $weight_store} {
    lappend layer_buffer $name
  }
}
set coef_store [macros_of fakeram_256x64 {^u_coef_store[./]}]
set channel_store [macros_of fakeram_256x64 {^u_channel_store[./]}]
foreach {group count} {layer_buffer 4 weight_store 2 coef_store 2 channel_store 1} {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count macros for $group, found [llength [set $group]]: [set $group]"
  }
}

# facing pairs put the pin edges of an MY and an R0 macro across a channel whose rows are at
# least 14 um long, the shortest that still gets taps. rows stop one site short of a macro, so
# that rail ends keep clear of its obstructions
set macro_width 16.72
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
set pair_left_my 0.0
set pair_left_r0 [facing $pair_left_my]
set pair_right_my [on_grid [expr {$pair_left_r0 + $macro_width + $macro_gap}] $site_width]
set pair_right_r0 [facing $pair_right_my]
set west_macro_edge [expr {$pair_right_r0 + $macro_width}]

proc place_at {name x y orientation} {
  # places count from the core's corner, and an MY macro keeps its lower-left corner there
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set columns [list $pair_left_my MY $pair_left_r0 R0 $pair_right_my MY $pair_right_r0 R0]
foreach name $layer_buffer {x orientation} $columns {
  place_at $name $x 0 $orientation
}

set tall_top [expr {floor(($core_height - 84.0) / $macro_step) * $macro_step}]
set short_top [expr {floor(($core_height - 42.0) / $macro_step) * $macro_step}]
# the weight store stands back to back with the layer buffer, because the two overlap in height
# and a gap narrower than a channel would leave rows too short for taps
set weight_x [on_grid [expr {$west_macro_edge + $macro_gap}] $site_width]
set weight_r0 [facing $weight_x]
place_at [lindex $weight_store 0] $weight_x $tall_top MY
place_at [lindex $weight_store 1] $weight_r0 $tall_top R0
place_at [lindex $coef_store 0] $pair_left_my $short_top MY
place_at [lindex $coef_store 1] $pair_left_r0 $short_top R0
place_at [lindex $channel_store 0] $pair_right_r0 $short_top R0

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
set lower_gap [expr {$margin + 84.0 + 1.0}]
set upper_gap [expr {$margin + $short_top - 1.0}]
set east_start [expr {$margin + $west_macro_edge + 1.0}]
set north_start [expr {$margin + $weight_r0 + $macro_width + 1.0}]
set die_right [expr {$die_width - 1.0}]
set die_top [expr {$die_height - 1.0}]

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

set_io_pin_constraint -region left:$lower_gap-$upper_gap \
  -pin_names [get_ports {layer_* csi_*}]
set_io_pin_constraint -region right:1.0-$die_top \
  -pin_names [get_ports {ant_*}]
set_io_pin_constraint -region bottom:$east_start-$die_right \
  -pin_names [get_ports {ring_* rst_n}]
set_io_pin_constraint -region top:$north_start-$die_right \
  -pin_names [get_ports {scan_* test_mode}]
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
