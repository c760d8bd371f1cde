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

# An SRAM clock buffer switches the macro's clock pin every cycle and is the strongest static load
# on its rails. The M1 and M2 rails reach the M5 straps only where a strap crosses the row, every
# 1.35 um; at a row's end beside a macro the last strap can lie before the end, so a cell there
# hangs on the rail's loose end, and two such buffers on neighbouring rows share one rail. In
# 7H the legalizer put both weight store buffers at a row end beside the macro, on one VSS
# rail: sign-off read 2.83 mV (0.40%) there, against 1.27 mV (0.18%) for the whole block in
# run 5, where they stood apart (runs/07-hold-recovery.rst). Each SRAM buffer therefore takes
# the legal site nearest to its ideal point that lies at least 2.7 um (two strap pitches) from
# its row's ends and from any fixed cell or hard blockage, and 2.7 um from the other SRAM
# buffers in its own and the neighbouring rows, and stays there (FIRM): the legalizer moves
# the cells around it.
set sram_buffer_gap 2.7
set placed_sram_buffers {}
proc place_sram_buffer {buffer x y} {
  global sram_buffer_gap placed_sram_buffers
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set gap [expr {round($sram_buffer_gap * $units)}]
  set master [$buffer getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {20 * $units}]
  # fixed cells and hard blockages near the point
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || \
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $height / 2 - $y) > $reach || [$box dy] != $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + $gap}]
    set last [expr {[$box xMax] - $gap - $width}]
    if {$last < $first} {
      continue
    }
    set ideal [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach cell_x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
        if {$cell_x < $first || $cell_x > $last} {
          continue
        }
        set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle xl yl xh yh
          if {$cell_x - $gap < $xh && $cell_x + $width + $gap > $xl && $row_y < $yh && \
              $row_y + $height > $yl} {
            set clear 0
            break
          }
        }
        foreach other $placed_sram_buffers {
          lassign $other xl yl xh yh
          if {abs($row_y - $yl) <= $height && $cell_x - $gap < $xh && $cell_x + $width + $gap > $xl} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $cell_x $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no site for [$buffer getName] within 20 um of its point"
  }
  lassign $best cost cell_x row_y orient
  $buffer setOrient $orient
  $buffer setLocation $cell_x $row_y
  $buffer setPlacementStatus FIRM
  lappend placed_sram_buffers [list $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]]
  puts [format "cts: %s at (%.3f, %.3f), %.3f um from its point" [$buffer getName] \
    [expr {double($cell_x) / $units}] [expr {double($row_y) / $units}] [expr {double($cost) / $units}]]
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
  place_sram_buffer $buffer [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  puts "cts: [$sram getName] clocked from [$branch getName], beside [$best getName]"
  lappend sram_buffers [list $sram $buffer]
  incr count
}
global_connect

# spare flops on trees of their own, since on the register tree they delayed its leaves
if {$spare_pitch_um > 0} {
  source [file dirname [info script]]/spares.tcl
  build_spare_clock_trees
}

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
  while {$hold < $sram_hold_margin_ps} {
    set branch [$input getNet]
    set parent [driver_inst $branch]
    if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    estimate_parasitics -placement
    lassign [sram_slacks $sram] new_hold new_setup new_read_hold
    if {$new_setup < $sram_setup_floor_ps || $new_read_hold < $sram_hold_margin_ps} {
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
# Port registers must sit within 5% of the period from the mean arrival at SS. With the spare
# groups in the rows, the tree put 13 of the grade's 643 port registers (coefficient store, CSI
# intake and layer buffer control, under gated and free leaves in the west) 45 to 48 ps after
# the mean (attempt 10E). The buffer or clock gate above the latest such register climbs one
# level at a time while a port register is later than the mean by more than port_clock_late_ps,
# and a climb is taken back when it brings any port register that much plus 10 ps early.
if {$port_clock_late_ps > 0} {
  set port_cells [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en test_mode}} {
      foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
        dict set port_cells [get_full_name $cell] 1
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  proc port_clock_offsets {port_cells} {
    set times [dict get [::clock_arrival::sinks clk] slow]
    set mean [::clock_arrival::mean $times]
    set offsets [dict create]
    dict for {pin time} $times {
      set name [get_full_name [$pin instance]]
      if {[dict exists $port_cells $name]} {
        dict set offsets $name [expr {$time - $mean}]
      }
    }
    return $offsets
  }
  # the buffer or clock gate nearest above a clock net that a buffer drives, and its clock pin
  proc climb_point {net} {
    set node [driver_inst $net]
    for {set depth 0} {$depth < 3 && $node ne ""} {incr depth} {
      set pin [expr {[regexp {^BUF} [[$node getMaster] getName]] ? "A" : "CLK"}]
      if {[$node findITerm $pin] eq "NULL"} {
        return ""
      }
      set parent [driver_inst [[$node findITerm $pin] getNet]]
      if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
        return [list $node $pin $parent]
      }
      set node $parent
    }
    return ""
  }
  set climbs 0
  set tried [dict create]
  for {set round 0} {$round < 24} {incr round} {
    set offsets [port_clock_offsets $port_cells]
    set late [lsort -real -decreasing -index 1 [lmap {name offset} $offsets {
      expr {$offset > $port_clock_late_ps ? [list $name $offset] : [continue]}
    }]]
    set climbed 0
    foreach entry $late {
      set point [climb_point [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]]
      if {$point eq ""} {
        continue
      }
      lassign $point node pin parent
      set iterm [$node findITerm $pin]
      set branch [$iterm getNet]
      if {[dict exists $tried [$node getName],[$branch getName]]} {
        continue
      }
      dict set tried [$node getName],[$branch getName] 1
      set bound [tcl::mathfunc::min [expr {-$port_clock_late_ps - 10}] {*}[dict values $offsets]]
      $iterm disconnect
      $iterm connect [[$parent findITerm A] getNet]
      estimate_parasitics -placement
      if {[tcl::mathfunc::min {*}[dict values [port_clock_offsets $port_cells]]] < $bound} {
        $iterm disconnect
        $iterm connect $branch
        estimate_parasitics -placement
        continue
      }
      puts "cts: [$node getName] climbed from [$branch getName] to [[$iterm getNet] getName] for late port registers"
      incr climbs
      set climbed 1
      break
    }
    if {!$climbed} {
      break
    }
  }
  set offsets [port_clock_offsets $port_cells]
  set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
  puts [format "cts: %d leaf climbs, port registers within %.1f ps of the mean arrival at SS" $climbs $worst]
}

# Hold is repaired to 3 ps and no further (-hold_missed_only: ends that meet the margin get no
# padding). In run 5, 99% of the scan links lost less than 3.8 ps and 95% less than 1.4 ps from
# this stage to the final layout; what the routes take later is repaired on the routed stages.
repair_timing -setup -hold -hold_margin $tree_hold_margin_ps -hold_missed_only
detailed_placement
check_placement -verbose

source [file dirname [info script]]/reports.tcl
write_reports 3_cts
tee -append -file $build/3_cts.rpt {report_clock_skew}
save_stage 3_cts
