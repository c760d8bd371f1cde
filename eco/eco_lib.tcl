proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" base
  return $base
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  lsort $pins
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc save_net_pins {file} {
  set out [open $file w]
  foreach net [signal_nets] {
    puts $out [list [$net getName] [net_pins $net]]
  }
  close $out
}

proc read_net_pins {file} {
  set pins [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set pins [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_of {insts target} {
  set best ""
  foreach inst $insts {
    set gap [distance [centre $inst] [centre $target]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

proc find_old_inst {name} {
  set key [string map {\\ ""} $name]
  if {![dict exists $::by_name $key]} {
    error "eco: no instance $name in the database"
  }
  dict get $::by_name $key
}

# the nets that carry one signal: its own, and those behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend copies {*}[buffered_copies $output]
      }
    }
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return ""
}

# the candidates' nets and their buffered copies; a port's own net only when it has no buffer
proc signal_copies {candidates} {
  set copies {}
  foreach candidate $candidates {
    lassign $candidate name pin
    if {$name eq "port"} {
      set net [[$::block findBTerm $pin] getNet]
      set own [buffered_copies $net]
      if {[llength $own] > 1} {
        set own [lrange $own 1 end]
      }
      lappend copies {*}$own
    } elseif {[dict exists $::by_name [string map {\\ ""} $name]]} {
      # the layout's repair may have removed a gate of the old netlist; another copy serves
      set net [[[find_old_inst $name] findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend copies {*}[buffered_copies $net]
      }
    }
  }
  if {[llength $copies] == 0} {
    error "eco: the database has none of the signals $candidates"
  }
  return $copies
}

proc old_place {candidate} {
  foreach net [signal_copies [list $candidate]] {
    set place [driver_place $net]
    if {$place ne ""} {
      return $place
    }
  }
  return ""
}

# a reference of the patch as a net of the database, the copy nearest to the cell that reads it
proc resolve {reference inst} {
  lassign $reference kind value
  switch $kind {
    new {
      return [dict get $::new_nets $value]
    }
    flop {
      return [[[lindex [dict get $::flops $value] 0] findITerm [lindex $reference 2]] getNet]
    }
    old {
      set best ""
      foreach net [signal_copies [lrange $reference 1 end]] {
        set place [driver_place $net]
        if {$place eq ""} {
          set place [centre $inst]
        }
        set gap [distance $place [centre $inst]]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        error "eco: no net for $reference"
      }
      return $best
    }
  }
  error "eco: unknown reference $reference"
}

proc keeps_state {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram|TIE)} [[$inst getMaster] getName]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# gates left without loads, back from a net that lost its last one
proc sweep {net} {
  set removed {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[has_loads $current]} {
      continue
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $current
      continue
    }
    if {[keeps_state $driver]} {
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$other ne $current && [has_loads $other]} {
          set busy 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$busy} {
      continue
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    if {[llength [$current getITerms]] == 0 && [llength [$current getBTerms]] == 0} {
      odb::dbNet_destroy $current
    }
    lappend queue {*}[lsort -unique $inputs]
  }
  return $removed
}

# each new cell at the mean of the cells that it drives, the old ones fixed, or of its
# sources when it drives only new cells that have no place either
proc place_by_neighbours {insts fixed peers sources} {
  set core [$::block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set place [dict create]
  foreach inst $insts {
    set points {}
    if {[dict exists $fixed $inst]} {
      set points [dict get $fixed $inst]
    } elseif {[dict exists $sources $inst]} {
      set points [dict get $sources $inst]
    }
    dict set place $inst [mean_of $points $middle]
  }
  for {set round 0} {$round < 32} {incr round} {
    foreach inst $insts {
      set points {}
      if {[dict exists $fixed $inst]} {
        lappend points {*}[dict get $fixed $inst]
      }
      if {[dict exists $peers $inst]} {
        foreach peer [dict get $peers $inst] {
          lappend points [dict get $place $peer]
        }
      }
      if {[llength $points] > 0} {
        dict set place $inst [mean_of $points [dict get $place $inst]]
      }
    }
  }
  foreach inst $insts {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc mean_of {points fallback} {
  if {[llength $points] == 0} {
    return $fallback
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc read_scan_chains {file} {
  set chains [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set chains $chain {}
      continue
    }
    set inst [$::block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "eco: scan chain $chain names [string trim $line], which the database lacks"
    }
    dict lappend chains $chain $inst
  }
  close $in
  return $chains
}

# a new flop goes into a chain of its clock, one of the shortest, behind the nearest member that
# is neither the tail nor a synchronizer's first stage, which its second stage must follow
proc insert_in_chain {chains flop sibling} {
  set ring_chain ""
  dict for {chain members} $chains {
    if {$sibling in $members} {
      set ring_chain [expr {$chain == 15}]
    }
  }
  if {$ring_chain eq ""} {
    error "eco: no chain holds [$sibling getName]"
  }
  set shortest ""
  dict for {chain members} $chains {
    if {($chain == 15) == $ring_chain && ($shortest eq "" || [llength $members] < $shortest)} {
      set shortest [llength $members]
    }
  }
  set best ""
  dict for {chain members} $chains {
    if {($chain == 15) != $ring_chain || [llength $members] != $shortest} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set member [lindex $members $index]
      set next [lindex $members [expr {$index + 1}]]
      if {[list $next D] in [loads_ahead [[$member findITerm QN] getNet]]} {
        continue
      }
      set gap [distance [centre $member] [centre $flop]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $index]
        set best_gap $gap
      }
    }
  }
  link_behind $chains {*}$best $flop
}

# the flop goes between the chain's member at this index and the one after it
proc link_behind {chains chain index flop} {
  set members [dict get $chains $chain]
  set next [lindex $members [expr {$index + 1}]]
  set link [[$next findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] joins chain $chain behind [[lindex $members $index] getName]"
  dict set chains $chain [linsert $members [expr {$index + 1}] $flop]
}

proc chain_place {chains flop} {
  dict for {chain members} $chains {
    set index [lsearch -exact $members $flop]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  error "eco: [$flop getName] is on no chain"
}

proc write_change_list {file added removed} {
  set out [open $file w]
  foreach inst $added {
    puts $out "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach entry $removed {
    puts $out "removed $entry"
  }
  close $out
}

# only the new cells and the nets whose pins changed since the start may be sized or buffered
proc protect_unchanged {} {
  set before [read_net_pins $::build/e0_nets.txt]
  set touched {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  set added {}
  set change_list [open $::build/eco_cells.txt]
  while {[gets $change_list line] >= 0} {
    if {[lindex $line 0] eq "added"} {
      lappend added [lindex $line 1]
    }
  }
  close $change_list
  puts "eco: [llength $added] new cells, [llength $touched] nets changed"

  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells [lmap name $added {string map {\[ \\\[ \] \\\]} $name}]]
  unset_dont_touch [get_nets [lmap name $touched {string map {\[ \\\[ \] \\\]} $name}]]
  return $added
}

# cells that a repair added or resized are legalized with the others locked
proc legalize_new {keep} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $keep} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the marks go before the database is written, since global_connect skips marked supply nets
proc release_protection {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}
