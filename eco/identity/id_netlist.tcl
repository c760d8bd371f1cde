source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)/final.odb
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set units [$block getDefUnits]

# the plan of eco/identity/id_patch.py
set decode ""
set registers {}
set plan [open $build/id_plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    decode { set decode [$block findNet [lindex $fields 1]] }
    register { lappend registers [lrange $fields 1 3] }
  }
}
close $plan
if {$decode eq "" || $decode eq "NULL" || [llength $registers] == 0} {
  error "identity change: the plan names no decode net or no register, so there is nothing to change"
}

# a spare is free while every input is on its group's TIELO net
proc spare_free {inst} {
  set group [regsub {_[^_]+(_\d+)?$} [$inst getName] ""]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_lo")} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the group nearest to the changed registers that has the gates free: an INVx1 and an AND2x2
# clear a bit, a NOR2x1 and an INVx1 set one
set needed [dict create INVx1 0 AND2x2 0 NOR2x1 0]
set flops {}
foreach register $registers {
  lassign $register name old_d change
  set flop [$block findInst $name]
  if {$flop eq "NULL" || [[[$flop findITerm D] getNet] getName] ne $old_d} {
    error "identity change: $name or its D net $old_d is not in release 2.1's database"
  }
  lappend flops $flop
  dict incr needed INVx1
  dict incr needed [expr {$change eq "clear" ? "AND2x2" : "NOR2x1"}]
}
set x 0
set y 0
foreach flop $flops {
  lassign [centre $flop] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
set x [expr {$x / [llength $flops]}]
set y [expr {$y / [llength $flops]}]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group] && [spare_free $inst]} {
    dict lappend groups $group $inst
  }
}
set best ""
dict for {group insts} $groups {
  set free [dict create]
  foreach inst $insts {
    dict lappend free [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] $inst
  }
  set enough 1
  dict for {master count} $needed {
    if {![dict exists $free $master] || [llength [dict get $free $master]] < $count} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  lassign [centre [lindex $insts 0]] group_x group_y
  set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $free]
  }
}
if {$best eq ""} {
  error "identity change: no spare group has [dict keys $needed] free"
}
lassign $best distance group free
puts [format "identity change: group %s, %.1f um from the registers" $group [expr {double($distance) / $units}]]

# each spare leaves its tie and dont_touch while it is rewired
set used {}
set changed [list [$decode getName] ${group}_lo]
set tie [$block findNet ${group}_lo]
$tie setDoNotTouch 0
proc take {master} {
  upvar free free used used
  set inst [lindex [dict get $free $master] 0]
  dict set free $master [lrange [dict get $free $master] 1 end]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  lappend used $inst
  return $inst
}
proc new_net {name} {
  upvar changed changed
  lappend changed $name
  odb::dbNet_create [ord::get_db_block] $name
}

foreach register $registers flop $flops {
  lassign $register name old_d change
  set bit [regsub {.*\[(\d+)\].*} $name {\1}]
  set d_pin [$flop findITerm D]
  $d_pin disconnect
  lappend changed $old_d
  set old_net [$block findNet $old_d]
  set new_d [new_net id_eco_d$bit]
  if {$change eq "clear"} {
    # D = old D and not decode
    set inverter [take INVx1]
    set gate [take AND2x2]
    set decode_n [new_net id_eco_decode_n$bit]
    [$inverter findITerm A] connect $decode
    [$inverter findITerm Y] connect $decode_n
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $decode_n
    [$gate findITerm Y] connect $new_d
  } else {
    # D = old D or decode
    set gate [take NOR2x1]
    set inverter [take INVx1]
    set nor [new_net id_eco_nor$bit]
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $decode
    [$gate findITerm Y] connect $nor
    [$inverter findITerm A] connect $nor
    [$inverter findITerm Y] connect $new_d
  }
  $d_pin connect $new_d
}
foreach inst $used {
  $inst setDoNotTouch 1
}
$tie setDoNotTouch 1

# the spares used, pin by pin, and the nets whose wiring goes
set out [open $build/spares_used.txt w]
puts $out "# instance pin net, written by eco/identity/id_netlist.tcl"
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      puts $out "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
}
close $out
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $build/id_nets.txt w]
puts $out [join $changed "\n"]
close $out
puts "identity change: [llength $used] spares used, [llength $changed] nets to route"

write_db $build/m1_netlist.odb
write_def $build/m1_netlist.def
write_verilog $build/m1_netlist.v
