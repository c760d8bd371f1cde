set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# clock port of a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flop behind a net
proc flop_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# loads beyond buffers
proc loads_ahead {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_ahead [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# placed flops and synchronizer pairs
proc units_of {flops} {
  set units {}
  foreach inst $flops {
    if {$inst in $::followers} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $::follower $inst]} {
      lappend unit [dict get $::follower $inst]
    }
    lappend units [list {*}[centre $inst] $unit]
  }
  return $units
}

proc find_scan_domains {} {
  global block domains follower followers domain_of
  array unset domain_of
  # chains shift on rising edges, and a falling-edge flop would need a lockup latch
  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFLx} $master]} {
      error "scan stitch: [$inst getName] is a falling-edge flop, which no chain takes"
    }
    if {![regexp {^SDFHx} $master]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
    set domain_of($inst) $root
  }

  # synchronizer first stages
  set follower [dict create]
  foreach inst [concat {*}[dict values $domains]] {
    set source [flop_behind [[$inst findITerm D] getNet]]
    if {$source eq "" || $domain_of($source) eq $domain_of($inst)} {
      continue
    }
    # skip SI loads, since a stitched chain puts the second stage's SI on this net
    set loads {}
    foreach load [loads_ahead [[$inst findITerm QN] getNet]] {
      if {[lindex $load 1] ne "SI"} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [info exists domain_of([lindex $loads 0 0])]} {
      dict set follower $inst [lindex $loads 0 0]
    }
  }
  set followers [dict values $follower]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chain list for the shift check
proc write_scan_chains {chains {file scan_chains.txt}} {
  set written [open $::env(BUILD)/$file w]
  dict for {chain flops} $chains {
    puts $written "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach inst $flops {
      puts $written "  [$inst getName]"
    }
  }
  close $written
}
