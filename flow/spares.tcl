# Spare groups stand on a lattice and fill in where the reach is not met (block specification,
# section Spare cells and metal-only changes). Gates and ties are dont_touch, the flops are not,
# since the tree builder stops on a dont_touch sink. As sinks of the register tree the spare flops
# added leaves and levels (attempt 10C), and hung on its leaves afterwards they slowed them and
# broke the clock slew limit (attempt 10D), so their clock pins stay open until the register tree
# stands, and each domain's spare flops then get a tree of their own.

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_L"
  }
  return $master
}

# occupied spans at each row height: fixed cells (macros, taps, port registers) and hard
# blockages. a macro splits a row into several at the same height, which share the list
proc spare_row_spans {block} {
  set spans [dict create]
  foreach row [$block getRows] {
    dict set spans [[$row getBBox] yMin] {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set used {}
    foreach box $boxes {
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend used [list [$box xMin] [$box xMax]]
      }
    }
    dict set spans $y0 $used
  }
  return $spans
}

# the free intervals of a row, given its occupied spans
proc spare_free {x0 x1 used} {
  set free {}
  set at $x0
  foreach span [lsort -integer -index 0 $used] {
    lassign $span lo hi
    if {$lo > $at} {
      lappend free [list $at [expr {min($lo, $x1)}]]
    }
    set at [expr {max($at, $hi)}]
  }
  if {$at < $x1} {
    lappend free [list $at $x1]
  }
  return $free
}

# the free run of width WIDTH whose centre is nearest (Manhattan) to the point, on the site grid
proc spare_site {rows spans x y width search} {
  set best ""
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 row_height site orient
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $search || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    foreach span [spare_free $row_x0 $row_x1 [dict get $spans $row_y]] {
      lassign $span lo hi
      set lo [expr {$row_x0 + (($lo - $row_x0 + $site - 1) / $site) * $site}]
      set hi [expr {$row_x0 + (($hi - $row_x0) / $site) * $site}]
      if {$hi - $lo < $width} {
        continue
      }
      set ideal [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
      set cell_x [expr {min(max($ideal, $lo), $hi - $width)}]
      set cost [expr {$dy + abs($cell_x + $width / 2 - $x)}]
      if {$cost <= $search && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $cell_x $row_y $orient]
      }
    }
  }
  return $best
}

# the clock port of the scan flop nearest to a point
proc spare_domain {flops x y} {
  set best ""
  foreach flop $flops {
    lassign $flop fx fy port
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $port]
    }
  }
  return [lindex $best 1]
}

proc place_spares {} {
  global spare_prefix spare_gates spare_pitch_um spare_reach_um
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch_um * $units)}]
  set reach [expr {round($spare_reach_um * $units)}]

  # the group's cells from west to east, and its width
  set cells [list [list tielo TIELOx1]]
  set index 0
  foreach gate $spare_gates {
    lappend cells [list [string tolower $gate]_$index $gate]
    incr index
  }
  lappend cells [list tiehi TIEHIx1] [list dff DFFHQNx1] [list dffasr DFFASRHQNx1]
  set width 0
  foreach cell $cells {
    incr width [[spare_master [lindex $cell 1]] getWidth]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy] [[$row getSite] getWidth] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set spans [spare_row_spans $block]

  # scan flops and the clock port each hangs from
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [clock_root [$inst findITerm CLK]]]
    }
  }

  # lattice points first, then the sites that no group reaches
  set groups {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set site [spare_site $rows $spans $x $y $width [expr {$pitch / 2}]]
      if {$site eq ""} {
        continue
      }
      lassign $site cost cell_x row_y orient
      dict lappend spans $row_y [list $cell_x [expr {$cell_x + $width}]]
      lappend groups [list $cell_x $row_y $orient lattice]
    }
  }
  set lattice [llength $groups]
  set step [expr {$units}]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 row_height
    set y [expr {$row_y + $row_height / 2}]
    foreach span [spare_free $row_x0 $row_x1 [dict get $spans $row_y]] {
      lassign $span lo hi
      for {set x $lo} {$x < $hi} {incr x $step} {
        set reached 0
        foreach group $groups {
          lassign $group gx gy
          if {abs($gx + $width / 2 - $x) + abs($gy + $row_height / 2 - $y) <= $reach} {
            set reached 1
            break
          }
        }
        if {$reached} {
          continue
        }
        set site [spare_site $rows $spans $x $y $width $reach]
        if {$site eq ""} {
          error "spares: no free run of [expr {double($width) / $units}] um within reach of ([expr {double($x) / $units}], [expr {double($y) / $units}])"
        }
        lassign $site cost cell_x row_y2 orient
        dict lappend spans $row_y2 [list $cell_x [expr {$cell_x + $width}]]
        lappend groups [list $cell_x $row_y2 $orient fill]
      }
    }
  }

  # the groups, named by their order from south-west to north-east
  set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
  set list_file [open $::build/spares.txt w]
  puts $list_file "# group instance master x_um y_um clock_domain (written by flow/spares.tcl)"
  set number 0
  foreach group $groups {
    lassign $group cell_x row_y orient
    set name [format "%sg%03d" $spare_prefix $number]
    set centre_x [expr {$cell_x + $width / 2}]
    set domain [spare_domain $flops $centre_x [expr {$row_y + [[spare_master DFFHQNx1] getHeight] / 2}]]
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set x $cell_x
    foreach cell $cells {
      lassign $cell kind master_name
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$kind eq "tielo"} {
            $iterm connect $low
          } elseif {$kind eq "tiehi"} {
            $iterm connect $high
          }
        } elseif {$pin eq "CLK"} {
          continue
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {![string match dff* $kind]} {
        $inst setDoNotTouch 1
      }
      puts $list_file [format "%s %s %s %.3f %.3f %s" $name [$inst getName] $master_name \
        [expr {double([[$inst getBBox] xMin]) / $units}] [expr {double($row_y) / $units}] \
        [expr {[string match dff* $kind] ? $domain : "-"}]]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
  }
  close $list_file
  global_connect
  puts [format "spares: %d groups (%d on the lattice of %.1f um, %d more for the reach of %.1f um), %d cells, %.3f um wide" \
    $number $lattice $spare_pitch_um [expr {$number - $lattice}] $spare_reach_um \
    [expr {$number * [llength $cells]}] [expr {double($width) / $units}]]
}

# the spare flops of each domain on a tree of their own, below a buffer beside the root of the
# register tree, so that the register tree is the one built without them
proc build_spare_clock_trees {} {
  set block [ord::get_db_block]
  set domains [dict create]
  set list_file [open $::build/spares.txt]
  while {[gets $list_file line] >= 0} {
    set fields [split $line]
    if {[string index $line 0] ne "#" && [lindex $fields 5] ne "-"} {
      dict lappend domains [lindex $fields 5] [lindex $fields 1]
    }
  }
  close $list_file

  set nets {}
  dict for {domain flops} $domains {
    set port_net [[$block findBTerm $domain] getNet]
    set root ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_spare_$domain]
    set net [odb::dbNet_create $block clknet_spare_$domain]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$root getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach name $flops {
      [[$block findInst $name] findITerm CLK] connect $net
    }
    lappend nets clknet_spare_$domain
    puts "spares: [llength $flops] spare flops of $domain below [$buffer getName]"
  }
  global_connect
  clock_tree_synthesis -clk_nets $nets -root_buf BUFx4_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable \
    -sink_clustering_size 24 -sink_clustering_max_diameter 80
}
