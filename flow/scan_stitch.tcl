set compute_chains 15

source [file dirname [info script]]/scan_lib.tcl
find_scan_domains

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

# the record of the placed chains has a name of its own, so that a placement redone alone leaves
# the clock tree stage's record of the final chains in place
write_scan_chains $chains 2_place_scan_chains.txt
puts "scan stitch: [dict size $follower] synchronizer pairs kept together"
