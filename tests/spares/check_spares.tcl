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

proc finish {} {
  puts "check_spares: $::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
  exit 0
}

# the first few faults of a list, for a detail text
proc first {faults} {
  expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}
}

proc um {value} {
  expr {double($value) / $::units}
}

# inputs
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : ""}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set record_file [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : "$build/spares.txt"}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set before_tree [expr {[info exists ::env(SPARE_BEFORE_TREE)] && $::env(SPARE_BEFORE_TREE)}]

# the settings are read in an interpreter of their own, so that they cannot overwrite this script's
# variables
set settings_file [expr {[info exists ::env(DESIGN_SETTINGS)] ? $::env(DESIGN_SETTINGS) : ""}]
set reader [interp create]
set settings_read [expr {$settings_file ne "" && ![catch {$reader eval [list source $settings_file]} message]}]
if {$settings_read} {
  foreach name {spare_prefix spare_gates spare_reach_um} {
    if {[catch {set $name [$reader eval [list set $name]]}]} {
      set settings_read 0
    }
  }
}
interp delete $reader
check "settings" $settings_read [expr {$settings_read \
  ? "$settings_file: prefix $spare_prefix, reach $spare_reach_um um, gates {$spare_gates}" \
  : "no spare_prefix, spare_gates and spare_reach_um from '$settings_file'"}]
set database_read [expr {[file exists $database] && ![catch {read_db $database}]}]
check "database" $database_read $database
if {!$settings_read || !$database_read} {
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a group's cells from west to east, with their masters and roles
set kinds [dict create tielo {TIELOx1 tie}]
set index 0
foreach gate $spare_gates {
  dict set kinds [string tolower $gate]_$index [list $gate gate]
  incr index
}
dict set kinds tiehi {TIEHIx1 tie}
dict set kinds dff {DFFHQNx1 flop}
dict set kinds dffasr {DFFASRHQNx1 flop}

# spares in the database, by group
set spares [dict create]
set strays {}
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  dict incr by_master [[$inst getMaster] getName]
  if {[regexp "^([string map {. \\.} $spare_prefix]g\\d+)_(.+)\$" $name -> group kind]} {
    dict set spares $group $kind $inst
  } else {
    lappend strays $name
  }
}
set groups [lsort [dict keys $spares]]
foreach master [lsort [dict keys $by_master]] {
  puts "FIGURE spares_$master [dict get $by_master $master]"
}
puts "FIGURE spare_groups [llength $groups]"
puts "FIGURE spare_cells [tcl::mathop::+ 0 {*}[dict values $by_master]]"
check "groups found" [expr {[llength $groups] > 0}] "[llength $groups] groups named ${spare_prefix}gNNN"
if {[llength $groups] == 0} {
  finish
}

set incomplete {}
foreach group $groups {
  set cells [dict get $spares $group]
  dict for {kind spec} $kinds {
    set master [lindex $spec 0]
    if {![dict exists $cells $kind]} {
      lappend incomplete "$group lacks $kind"
    } elseif {[[[dict get $cells $kind] getMaster] getName] ne "${master}_ASAP7_75t_L"} {
      lappend incomplete "${group}_$kind is [[[dict get $cells $kind] getMaster] getName]"
    }
  }
  foreach kind [dict keys $cells] {
    if {![dict exists $kinds $kind]} {
      lappend incomplete "${group}_$kind is no cell of a group"
    }
  }
}
foreach name $strays {
  lappend incomplete "$name is in no group"
}
check "groups complete" [expr {[llength $incomplete] == 0}] \
  "[llength $incomplete] missing, foreign or resized cells in [llength $groups] groups of [dict size $kinds][first $incomplete]"

# the flow's record: places and clock domains
set domains [dict create]
set record_faults {}
if {[file readable $record_file]} {
  set handle [open $record_file]
  set recorded 0
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [llength $fields] != 6} {
      continue
    }
    lassign $fields group name master x y domain
    incr recorded
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend record_faults "$name missing"
      continue
    }
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_L"} {
      lappend record_faults "$name is [[$inst getMaster] getName], recorded $master"
    }
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
      lappend record_faults [format "%s at (%.3f %.3f), recorded (%.3f %.3f)" $name [um [$box xMin]] [um [$box yMin]] $x $y]
    }
    if {$domain ne "-"} {
      dict set domains $name $domain
    }
  }
  close $handle
  set present [tcl::mathop::+ 0 {*}[dict values $by_master]]
  if {$recorded != $present} {
    lappend record_faults "$recorded recorded, $present in the database"
  }
} else {
  lappend record_faults "$record_file cannot be read"
}
check "record" [expr {[llength $record_faults] == 0}] \
  "$record_file against the database: [llength $record_faults] faults[first $record_faults]"

# reach, from every placed standard cell to the nearest group's centre
set centres {}
foreach group $groups {
  set x0 {}
  foreach inst [dict values [dict get $spares $group]] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

set reach [expr {round($spare_reach_um * $units)}]
set worst -1
set worst_cell ""
set measured 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP} || ![$inst isPlaced]
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  incr measured
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach {group gx gy} $centres {
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  if {$best > $reach} {
    incr beyond
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [format "%s (%s) at (%.3f %.3f), nearest %s" [$inst getName] [$master getName] [um $x] [um $y] $nearest]
  }
}
puts [format "FIGURE spare_reach_worst_um %.3f" [um $worst]]
check "reach" [expr {$measured > 0 && $worst <= $reach}] \
  [format "%d of %d placed cells beyond %.1f um, worst %.3f um: %s" $beyond $measured $spare_reach_um [um $worst] $worst_cell]

# the spares that a metal-only change uses, as lines of instance, pin and net ('-' for none)
set used [dict create]
if {$used_file ne ""} {
  set list_faults {}
  if {[file readable $used_file]} {
    set handle [open $used_file]
    while {[gets $handle line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3} {
        lappend list_faults "'$line' is not instance, pin and net"
        continue
      }
      lassign $fields name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match "${spare_prefix}*" $name]} {
        lappend list_faults "$name is no spare"
        continue
      }
      if {[$inst findITerm $pin] eq "NULL"} {
        lappend list_faults "$name has no pin $pin"
        continue
      }
      if {$net_name ne "-" && [$block findNet $net_name] eq "NULL"} {
        lappend list_faults "$name/$pin: no net $net_name"
        continue
      }
      dict set used $name $pin $net_name
    }
    close $handle
  } else {
    lappend list_faults "$used_file cannot be read"
  }
  check "used list" [expr {[dict size $used] > 0 && [llength $list_faults] == 0}] \
    "[dict size $used] spares in $used_file, [llength $list_faults] faults[first $list_faults]"

  set wrong {}
  set untouched {}
  dict for {name pins} $used {
    set inst [$block findInst $name]
    dict for {pin net_name} $pins {
      set net [[$inst findITerm $pin] getNet]
      set found [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$found ne $net_name} {
        lappend wrong "$name/$pin on $found, listed $net_name"
      }
    }
    if {![string match DFF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend untouched $name
    }
  }
  check "used connections" [expr {[dict size $used] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] listed pins elsewhere[first $wrong]"
  check "used dont_touch" [expr {[dict size $used] > 0 && [llength $untouched] == 0}] \
    "[llength $untouched] used gates or ties without the database's do-not-touch flag[first $untouched]"
}

proc listed {inst pin} {
  dict exists $::used [$inst getName] $pin
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock port behind a net through buffers and inverters only, so that a gated leaf shows
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# unused spares: inputs on their ties, clocks on leaves of their domain, outputs open
set input_faults {}
set output_faults {}
set clock_faults {}
set leaves [dict create]
foreach group $groups {
  set cells [dict get $spares $group]
  dict for {kind spec} $kinds {
    if {![dict exists $cells $kind]} {
      continue
    }
    set role [lindex $spec 1]
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND} || [listed $inst $pin]} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {[$iterm isOutputSignal]} {
        if {$role ne "tie" && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
          lappend output_faults "[$inst getName]/$pin drives $net_name"
        }
      } elseif {$pin eq "CLK"} {
        set domain [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : "?"}]
        if {$before_tree} {
          if {$net ne "NULL"} {
            lappend clock_faults "[$inst getName]/CLK on $net_name before the tree"
          }
        } elseif {$net eq "NULL"} {
          lappend clock_faults "[$inst getName]/CLK open"
        } else {
          set driver [driver_of $net]
          set port [port_behind $net]
          if {$driver eq "" || ![is_repeater $driver] || $port ne $domain} {
            lappend clock_faults "[$inst getName]/CLK on $net_name, traced to '$port', domain $domain"
          } else {
            dict incr leaves $domain
          }
        }
      } else {
        set tie [expr {$pin in {SETN RESETN} ? "${group}_hi" : "${group}_lo"}]
        if {$net_name ne $tie} {
          lappend input_faults "[$inst getName]/$pin on $net_name, not $tie"
        }
      }
    }
  }
}
check "inputs tied" [expr {[llength $input_faults] == 0}] \
  "[llength $input_faults] spare inputs off their group's tie net[first $input_faults]"
check "outputs open" [expr {[llength $output_faults] == 0}] \
  "[llength $output_faults] unused spare outputs drive a load[first $output_faults]"
check "flop clocks" [expr {[llength $clock_faults] == 0}] [expr {$before_tree \
  ? "[llength $clock_faults] spare flop clocks connected before the tree[first $clock_faults]" \
  : "[llength $clock_faults] spare flop clocks off a tree leaf of their domain, leaves by domain {$leaves}[first $clock_faults]"}]

# ties drive their own group's spares alone
set tie_faults {}
foreach group $groups {
  foreach {kind pin suffix} {tielo L lo tiehi H hi} {
    if {![dict exists $spares $group $kind]} {
      continue
    }
    set inst [dict get $spares $group $kind]
    if {[listed $inst $pin]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_$suffix"} {
      lappend tie_faults "[$inst getName] drives '[net_of $inst $pin]', not ${group}_$suffix"
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && ![string match "${group}_*" [$load getName]]} {
        lappend tie_faults "${group}_$suffix reaches [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend tie_faults "${group}_$suffix reaches port [$bterm getName]"
    }
  }
}
check "tie loads" [expr {[llength $tie_faults] == 0}] \
  "[llength $tie_faults] tie nets off their own group's spares[first $tie_faults]"

# dont_touch as the database keeps it on instances and nets
set loose {}
set loose_nets {}
foreach group $groups {
  dict for {kind spec} $kinds {
    if {[lindex $spec 1] ne "flop" && [dict exists $spares $group $kind] && ![[dict get $spares $group $kind] isDoNotTouch]} {
      lappend loose ${group}_$kind
    }
  }
  foreach suffix {lo hi} {
    set net [$block findNet ${group}_$suffix]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend loose_nets ${group}_$suffix
    }
  }
}
check "dont_touch" [expr {[llength $loose] == 0 && [llength $loose_nets] == 0}] \
  "do-not-touch flags of dbInst and dbNet: [llength $loose] gates or ties and [llength $loose_nets] tie nets without[first [concat $loose $loose_nets]]"

# off the scan chains
set scan_faults {}
foreach group $groups {
  foreach inst [dict values [dict get $spares $group]] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend scan_faults "[$inst getName] is a scan flop"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[regexp {^SDF} [[[$other getInst] getMaster] getName]] && [[$other getMTerm] getName] eq "SI"} {
          lappend scan_faults "[$inst getName]/[[$iterm getMTerm] getName] on scan input net [$net getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          lappend scan_faults "[$inst getName]/[[$iterm getMTerm] getName] on scan port [$bterm getName]"
        }
      }
    }
  }
}
check "off the chains" [expr {[llength $scan_faults] == 0}] \
  "[llength $scan_faults] spares on a scan path or of a scan master[first $scan_faults]"

# what a change has left
if {$used_file ne ""} {
  set left [dict create]
  foreach group $groups {
    foreach inst [dict values [dict get $spares $group]] {
      if {![dict exists $used [$inst getName]]} {
        dict incr left [[$inst getMaster] getName]
      }
    }
  }
  foreach master [lsort [dict keys $by_master]] {
    puts "FIGURE spares_left_$master [expr {[dict exists $left $master] ? [dict get $left $master] : 0}]"
  }
}

finish
