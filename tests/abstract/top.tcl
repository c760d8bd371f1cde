set platform $::env(PLATFORM_DIR)
set work $::env(ABSTRACT_WORK)
set views $::env(ABSTRACT_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/prc.lef
define_corners slow fast
read_liberty -corner slow $views/prc_slow.lib
read_liberty -corner fast $views/prc_fast.lib
read_verilog $work/prc_pair.v
link_design prc_pair

# two blocks side by side, or one above the other as a column of the modem holds the tall part
# Every place is a multiple of 8.64 um, the least common multiple of the track pitches of M4 to
# M9 and of the site, so that the blocks' pins and straps fall on the top's tracks.
set step 8.64
proc on_step {value} {
  expr {ceil($value / $::step - 1e-9) * $::step}
}
set block [ord::get_db_block]
set master [[$block findInst u_carrier0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap [expr {2 * $step}]
set stack [expr {[info exists ::env(ABSTRACT_PAIR)] ? $::env(ABSTRACT_PAIR) : "beside"}]
if {$stack eq "above"} {
  set second [list $gap [on_step [expr {2 * $gap + $height}]]]
  set die_width [on_step [expr {2 * $gap + $width}]]
  set die_height [on_step [expr {[lindex $second 1] + $height + $gap}]]
} else {
  set second [list [on_step [expr {2 * $gap + $width}]] $gap]
  set die_width [on_step [expr {[lindex $second 0] + $width + $gap}]]
  set die_height [on_step [expr {2 * $gap + $height}]]
}
puts "top: two blocks $stack, die $die_width x $die_height um"
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $platform/openRoad/make_tracks.tcl
foreach {name place} [list u_carrier0 [list $gap $gap] u_carrier1 $second] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
  $inst setPlacementStatus FIRM
}

# top grid on M8 and M9, joined to the blocks' M7 straps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
# cut pitches from the cut spacing of V7 and V8, as the default arrays are too dense above M6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells {prc}
add_pdn_connect -grid blocks -layers {M7 M8} -cut_pitch 0.078
pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $work/grid_$net.rpt} message]} {
    puts "GRID $net open [string map {"\n" " "} $message]"
  } else {
    puts "GRID $net connected"
  }
}

# each supply shape of each block needs a via of its own net from M8
foreach net {VDD VSS} {
  set vias {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M7"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set shapes 0
    set joined 0
    foreach pin [[$master findMTerm $net] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        incr shapes
        set left [expr {$x + [$shape xMin]}]
        set bottom [expr {$y + [$shape yMin]}]
        set right [expr {$x + [$shape xMax]}]
        set top [expr {$y + [$shape yMax]}]
        foreach via $vias {
          lassign $via via_left via_bottom via_right via_top
          if {$via_left < $right && $via_right > $left && $via_bottom < $top && $via_top > $bottom} {
            incr joined
            break
          }
        }
      }
    }
    puts "SUPPLY [$inst getName] $net $shapes $joined"
  }
}

# the views timed through both instances, each corner on its own library
read_sdc $work/top.sdc
set table [open $work/ports.tsv]
set ports [split [string trim [read $table]] "\n"]
close $table
foreach corner {slow fast} {
  foreach instance {carrier0 carrier1} {
    foreach line $ports {
      lassign [split $line "\t"] name direction clock
      set port [get_ports ${instance}_$name]
      if {$direction eq "output"} {
        with_output_to_variable text {report_arrival -scene $corner $port}
        set kind arrival
      } else {
        with_output_to_variable text {report_slack -scene $corner $port}
        set kind slack
      }
      puts "PORT $corner u_$instance ${instance}_$name $kind [join [split [string trim $text] "\n"] |]"
    }
  }
}
puts DONE
