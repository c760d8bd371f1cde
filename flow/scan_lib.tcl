# Procedures and findings shared by the scan stitch after the first placement and the
# clock-aware stitch after the clock tree: each scan flop's clock domain, and the synchronizer
# first stages that must be followed in their chain by their second stage.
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

# clock port behind buffers, inverters and clock gates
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

# the flop whose QN reaches this net through buffers and inverters only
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

# pins that this net reaches through buffers and inverters, as instance and pin name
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

# units of one flop, or a synchronizer pair, with their places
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
  # every chain shifts on rising edges, so a falling-edge flop would need a lockup latch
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

  # a synchronizer's first stage takes a foreign flop's output and feeds one flop only. it is
  # followed in its chain by that second stage, so that its output reaches no other flop
  set follower [dict create]
  foreach inst [concat {*}[dict values $domains]] {
    set source [flop_behind [[$inst findITerm D] getNet]]
    if {$source eq "" || $domain_of($source) eq $domain_of($inst)} {
      continue
    }
    # scan inputs don't count: once stitched, the second stage's SI hangs on the same net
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

# the chains, each a list of flops from scan_in to scan_out, as the shift check reads them
proc write_scan_chains {chains} {
  set written [open $::env(BUILD)/scan_chains.txt w]
  dict for {chain flops} $chains {
    puts $written "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach inst $flops {
      puts $written "  [$inst getName]"
    }
  }
  close $written
}
