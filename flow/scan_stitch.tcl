set db [ord::get_db]
set block [ord::get_db_block]
set compute_chains 15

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
  set loads [loads_ahead [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [info exists domain_of([lindex $loads 0 0])]} {
    dict set follower $inst [lindex $loads 0 0]
  }
}
set followers [dict values $follower]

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

# a chain runs down the west half of its stripe and back up the east half, so both of its ends
# lie near the scan pins on the north edge
proc serpentine {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $down $up] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set compute_units [lsort -integer -index 0 [units_of [dict get $domains clk]]]
set compute_total [llength [dict get $domains clk]]
set stripes {}
set stripe {}
set count 0
set chain 0
foreach unit $compute_units {
  lappend stripe $unit
  incr count [llength [lindex $unit 2]]
  if {$chain < $compute_chains - 1 && $count >= round(($chain + 1) * $compute_total / double($compute_chains))} {
    lappend stripes $stripe
    set stripe {}
    incr chain
  }
}
lappend stripes $stripe

# stripes from west to east take the scan pin pairs from west to east
set pin_order {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set x 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[$block findBTerm $port] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend pin_order [list $chain $x]
}
set chains [dict create]
foreach pins [lsort -integer -index 1 $pin_order] stripe $stripes {
  dict set chains [lindex $pins 0] [serpentine $stripe]
}
dict set chains $compute_chains [serpentine [units_of [dict get $domains ring_clk]]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the tie cell behind a net, and any buffers between, go once nothing else reads them
proc remove_constant {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [lindex $driver 0] eq "port"} {
    return
  }
  set inst [[lindex $driver 1] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master]} {
    odb::dbInst_destroy $inst
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_constant $input
    }
  } else {
    error "scan stitch: [$net getName] is driven by [$inst getName] ($master), not by a constant"
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the scan output's constant gives way to a buffer behind the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_constant $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops] flops"
}
global_connect

set written [open $::env(BUILD)/scan_chains.txt w]
dict for {chain flops} $chains {
  puts $written "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach inst $flops {
    puts $written "  [$inst getName]"
  }
}
close $written
puts "scan stitch: [dict size $follower] synchronizer pairs kept together"
