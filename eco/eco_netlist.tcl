source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/scan_lib.tcl
source eco/eco_lib.tcl

# fill comes out so that the new cells find sites, and goes back in after routing
remove_fillers
save_net_pins $build/e0_nets.txt

# instances by name, as the netlists spell it
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch

# new registers, as the scan twins that the flow uses
set new_insts {}
set new_nets [dict create]
set flops [dict create]
foreach line $lines {
  lassign $line kind name master siblings
  if {$kind ne "flop"} {
    continue
  }
  regexp {^DFF([HL])QNx([1-4])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  set output [odb::dbNet_create $block "${name}_qn"]
  [$flop findITerm QN] connect $output
  dict set flops $name [list $flop $siblings]
  lappend new_insts $flop
}

# gates of the new cones, with their output nets
set gates {}
set net_driver [dict create]
foreach line $lines {
  lassign $line kind name master
  if {$kind ne "cell"} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach field [lrange $line 3 end] {
    lassign $field pin reference
    if {[llength $field] == 2 && [llength $reference] == 1} {
      set net [odb::dbNet_create $block $reference]
      dict set new_nets $reference $net
      dict set net_driver $reference $inst
      [$inst findITerm $pin] connect $net
    }
  }
  lappend gates [list $inst [lrange $line 3 end]]
  lappend new_insts $inst
}

# the roots: each changed pin's load, for placing the cones beside it
set roots {}
foreach line $lines {
  lassign $line kind name pin reference
  if {$kind ne "root"} {
    continue
  }
  if {[dict exists $flops $name]} {
    set inst [lindex [dict get $flops $name] 0]
  } else {
    set inst [find_old_inst $name]
  }
  lappend roots [list $inst $pin $reference]
}

# places: each new cell beside the cells that it drives
set fixed [dict create]
set peers [dict create]
set sources [dict create]
foreach gate $gates {
  lassign $gate inst fields
  foreach field $fields {
    lassign $field pin reference
    if {[llength $field] == 2 && [llength $reference] == 1} {
      continue
    }
    switch [lindex $reference 0] {
      new {
        dict lappend peers [dict get $net_driver [lindex $reference 1]] $inst
      }
      flop {
        dict lappend peers [lindex [dict get $flops [lindex $reference 1]] 0] $inst
      }
      old {
        if {[llength $reference] == 2} {
          set place [old_place [lindex $reference 1]]
          if {$place ne ""} {
            dict lappend sources $inst $place
          }
        }
      }
    }
  }
}
foreach root $roots {
  lassign $root load pin reference
  lassign $reference kind value
  if {$kind eq "new"} {
    set driver [dict get $net_driver $value]
    if {$load in $new_insts} {
      dict lappend peers $driver $load
    } else {
      dict lappend fixed $driver [centre $load]
    }
  }
}
place_by_neighbours $new_insts $fixed $peers $sources

# inputs of the new gates, each on the nearest copy of its signal
set new_loads [dict create]
foreach gate $gates {
  lassign $gate inst fields
  foreach field $fields {
    lassign $field pin reference
    if {[llength $field] == 2 && [llength $reference] == 1} {
      continue
    }
    set net [resolve $reference $inst]
    if {[lindex $reference 0] eq "old"} {
      dict lappend new_loads $net [$inst findITerm $pin]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
}

# An old signal that gains many new loads reaches them through a buffer of its own. The ring
# reset gains the whole status copy, and without the buffer the ring_out_valid arc of the
# timing views, which runs through that net, rose by 94 ps at SS.
set buffered 0
dict for {net iterms} $new_loads {
  if {[llength $iterms] < 8} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "eco_buffer_$buffered"]
  set output [odb::dbNet_create $block "eco_buffer_net_$buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  set points [lmap iterm $iterms {centre [$iterm getInst]}]
  lassign [mean_of $points {0 0}] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  puts "eco: [$net getName] reaches [llength $iterms] new loads through [$buffer getName]"
  incr buffered
}

# the changed pins move to the new cones; what then drives nothing is swept
set removed {}
foreach root $roots {
  lassign $root load pin reference
  set iterm [$load findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference $load]
  if {$old_net ne "NULL"} {
    lappend removed {*}[sweep $old_net]
  }
}

# new registers: the clock leaf and scan enable of the nearest register of their clock, and a
# place in a chain of that clock. the second stage of a new synchronizer follows its first
set chains [read_scan_chains $::env(ECO_START)/scan_chains.txt]
set new_flops [lmap entry [dict values $flops] {lindex $entry 0}]
set follower [dict create]
set nearest [dict create]
dict for {name entry} $flops {
  lassign $entry flop siblings
  set sibling [nearest_of [lmap name $siblings {find_old_inst $name}] $flop]
  [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
  dict set nearest $flop $sibling
  foreach load [loads_ahead [[$flop findITerm QN] getNet]] {
    lassign $load inst pin
    if {$pin eq "D" && $inst in $new_flops
        && [clock_root [$flop findITerm CLK]] eq [clock_root [$inst findITerm CLK]]} {
      dict set follower $flop $inst
    }
  }
}
foreach flop $new_flops {
  if {$flop in [dict values $follower]} {
    continue
  }
  set chains [insert_in_chain $chains $flop [dict get $nearest $flop]]
  while {[dict exists $follower $flop]} {
    set second [dict get $follower $flop]
    set chains [link_behind $chains {*}[chain_place $chains $flop] $second]
    set flop $second
  }
}
write_scan_chains $chains

# the new cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

write_change_list $build/eco_cells.txt $new_insts $removed
save_stage e1_netlist
