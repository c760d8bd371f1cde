source [file dirname [info script]]/scan_lib.tcl
find_scan_domains

set compute_chains 15

# net of the first SI pin
proc chain_head {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  foreach load [loads_ahead $net] {
    lassign $load inst pin
    if {$pin eq "SI"} {
      return [[$inst findITerm SI] getNet]
    }
  }
  error "scan restitch: no scan input behind scan_in\[$chain\]"
}

# loads on a net
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# walk back from scan_out only through buffers that feed nothing else. a repair buffer
# behind the last QN can also drive logic and must stay with its flop
proc chain_tail {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set pin ""
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[sink_count $net] != 1} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] || ![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "scan restitch: no buffer of its own between scan_out\[$chain\] and the chain"
  }
  return $pin
}

# leaf of a unit
proc leaf_of {unit} {
  [[[lindex $unit 2 0] findITerm CLK] getNet] getName
}

# leaf groups west to east
proc leaf_groups {units} {
  set members [dict create]
  foreach unit $units {
    dict lappend members [leaf_of $unit] $unit
  }
  set groups {}
  dict for {leaf group} $members {
    set x 0.0
    set y 0.0
    foreach unit $group {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set n [llength $group]
    lappend groups [list [expr {$x / $n}] [expr {$y / $n}] $group]
  }
  lsort -real -index 0 $groups
}

# nearest-neighbour order
proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_gap ""
    set index 0
    foreach unit $units {
      set gap [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# serpentine through one stripe
proc serpentine_groups {groups top} {
  set groups [lsort -real -index 0 $groups]
  set count 0
  foreach group $groups {
    incr count [llength [lindex $group 2]]
  }
  set down {}
  set up {}
  set seen 0
  foreach group $groups {
    if {$seen < $count / 2} {
      lappend down $group
    } else {
      lappend up $group
    }
    incr seen [llength [lindex $group 2]]
  }
  set ordered [concat [lsort -real -decreasing -index 1 $down] [lsort -real -increasing -index 1 $up]]
  if {[llength $ordered]} {
    set x [lindex $ordered 0 0]
  } else {
    set x 0
  }
  set y $top
  set flops {}
  foreach group $ordered {
    foreach unit [nearest_order [lindex $group 2] $x $y] {
      lappend flops {*}[lindex $unit 2]
      lassign $unit x y
    }
  }
  return $flops
}

# stripes of equal flop count
proc stripes_of {groups chains total} {
  set stripes {}
  set stripe {}
  set part {}
  set count 0
  set chain 0
  foreach group $groups {
    lassign $group gx gy units
    foreach unit $units {
      lappend part $unit
      incr count [llength [lindex $unit 2]]
      if {$chain < $chains - 1 && $count >= round(($chain + 1) * $total / double($chains))} {
        lappend stripe [list $gx $gy $part]
        lappend stripes $stripe
        set stripe {}
        set part {}
        incr chain
      }
    }
    if {[llength $part]} {
      lappend stripe [list $gx $gy $part]
      set part {}
    }
  }
  lappend stripes $stripe
  return $stripes
}

set top [[$block getCoreArea] yMax]

# scan pin pairs west to east
set pin_order {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set x 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[$block findBTerm $port] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend pin_order [list $chain $x]
}

# chains by stripe
set compute_groups [leaf_groups [units_of [dict get $domains clk]]]
set stripes [stripes_of $compute_groups $compute_chains [llength [dict get $domains clk]]]
set chains [dict create]
foreach pins [lsort -integer -index 1 $pin_order] stripe $stripes {
  dict set chains [lindex $pins 0] [serpentine_groups $stripe $top]
}
set ring_groups [leaf_groups [units_of [dict get $domains ring_clk]]]
dict set chains $compute_chains [serpentine_groups $ring_groups $top]

# links between leaves
proc cross_leaf_links {chains} {
  set cross 0
  dict for {chain flops} $chains {
    set previous ""
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $previous ne $net} {
        incr cross
      }
      set previous $net
    }
  }
  return $cross
}

# chains of the first stitch
proc trace_chain {chain} {
  set flops {}
  set net [chain_head $chain]
  for {set count 0} {$count < 100000} {incr count} {
    set next ""
    foreach load [loads_ahead $net] {
      if {[lindex $load 1] eq "SI"} {
        set next [lindex $load 0]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  error "scan restitch: chain $chain does not end"
}
set first [dict create]
dict for {chain flops} $chains {
  dict set first $chain [trace_chain $chain]
}

# chain ends, found before any SI pin moves
set heads [dict create]
set tails [dict create]
dict for {chain flops} $chains {
  dict set heads $chain [chain_head $chain]
  dict set tails $chain [chain_tail $chain]
}

# relink every chain
dict for {chain flops} $chains {
  set previous [dict get $heads $chain]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts "scan restitch: chain $chain, [llength $flops] flops"
}

# buffers left without a load, spares aside
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
# nets that lost every pin
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
global_connect

write_scan_chains $chains
puts "scan restitch: links between leaves [cross_leaf_links $first] before, [cross_leaf_links $chains] after, $removed buffers without load removed,\
  [dict size $follower] synchronizer pairs kept together"
