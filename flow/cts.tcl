source [file dirname [info script]]/setup.tcl
load_stage 2_place
set block [ord::get_db_block]

# the tree builder would give the SRAMs a tree of their own, clocked well before the flops, so
# their clock pins leave the net until the register tree stands
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 25

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# leaf buffers of the ungated tree under each original clock net
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver [driver_inst $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend leaves [list [tree_root $net] $driver]
  }
}

# each SRAM gets a buffer of its own near the leaf buffer nearest to it, driven one level above
# that leaf, so its clock arrives one buffer before the flops' clock. that covers most of the
# SRAM's input hold time, and its inputs come straight from flops with time to spare
set count 0
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry sram original
  set pin [$sram findITerm clk]
  lassign [centre_of [$pin getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf root driver
    if {$root ne $original} {
      continue
    }
    lassign [centre_of [$driver getBBox]] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $driver
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$original getName] for [$sram getName]"
  }

  set branch [[$best findITerm A] getNet]
  set parent [driver_inst $branch]
  if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set branch [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [centre_of [$best getBBox]] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked from [$branch getName], beside [$best getName]"
  lappend sram_buffers [list $sram $buffer]
  incr count
}
global_connect

# the chains are stitched again by clock leaf, now that the leaves exist
source [file dirname [info script]]/scan_restitch.tcl

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_clock_nets

# The SRAM inputs need 50 ps of hold. One buffer ahead of the nearest leaf was not enough
# everywhere: in run 5 the weight store's clock came 35 to 46 ps after the flops that feed it,
# and its 276 inputs took 2 to 4 hold buffers each (runs/07-hold-recovery.rst). Each SRAM's
# buffer therefore climbs the tree, one buffer level at a time, until its inputs meet hold at FF
# without delay cells, as long as its inputs keep 100 ps of setup at SS and its read data keeps
# the hold margin. A climb that breaks either bound is taken back.
set sram_hold_margin 3
set sram_setup_floor 100
proc sram_slacks {sram} {
  set name [$sram getName]
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set worst {}
  foreach {side corner points} [list min fast [list -to $inputs] max slow [list -to $inputs] \
                                     min fast [list -through $outputs]] {
    set ends [find_timing_paths -path_delay $side -corner $corner {*}$points -group_path_count 1]
    lappend worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e9}]
  }
  return $worst
}
foreach entry $sram_buffers {
  lassign $entry sram buffer
  set input [$buffer findITerm A]
  lassign [sram_slacks $sram] hold setup read_hold
  set climbed 0
  while {$hold < $sram_hold_margin} {
    set branch [$input getNet]
    set parent [driver_inst $branch]
    if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    estimate_parasitics -placement
    lassign [sram_slacks $sram] new_hold new_setup new_read_hold
    if {$new_setup < $sram_setup_floor || $new_read_hold < $sram_hold_margin} {
      $input disconnect
      $input connect $branch
      estimate_parasitics -placement
      break
    }
    lassign [list $new_hold $new_setup $new_read_hold] hold setup read_hold
    incr climbed
  }
  puts [format "cts: %s climbed %d levels to %s, input hold %.1f ps, input setup %.1f ps, read hold %.1f ps" \
    [$sram getName] $climbed [[$input getNet] getName] $hold $setup $read_hold]
}
# Hold is repaired to 3 ps and no further (-hold_missed_only: ends that meet the margin get no
# padding). In run 5, 99% of the scan links lost less than 3.8 ps and 95% less than 1.4 ps from
# this stage to the final layout; what the routes take later is repaired on the routed stages.
repair_timing -setup -hold -hold_margin 3 -hold_missed_only
detailed_placement
check_placement -verbose

source [file dirname [info script]]/reports.tcl
write_reports 3_cts
tee -append -file $build/3_cts.rpt {report_clock_skew}
save_stage 3_cts
