# registers beside their ports

# centre of a port's pin, in database units
proc port_point {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the registers and clock gates that capture a listed input or launch a listed output, each with
# the pins it serves. synchronizers stay where their pair is placed
proc port_register_points {patterns} {
  set points [dict create]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {$cell_name eq "" || [string match *reset_sync* $cell_name] || [string match *_sync.* $cell_name]} {
        continue
      }
      dict lappend points $cell_name [port_point $name]
    }
  }
  return $points
}

# each cell at the free site nearest to the mean of its pins, inside the core's edge, and FIRM so
# that global placement builds the logic around it. cells are taken nearest the edge first
set port_register_cells {}
proc place_port_registers {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set cells {}
  dict for {name pins} [port_register_points $patterns] {
    set x 0
    set y 0
    foreach point $pins {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set edge [expr {min($x - [$core xMin], [$core xMax] - $x, $y - [$core yMin], [$core yMax] - $y)}]
    lappend cells [list $name $x $y $edge]
  }

  set placed 0
  foreach entry [lsort -integer -index 3 $cells] {
    lassign $entry name x y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set best ""
    dict for {row_y span} $rows {
      lassign $span row_x0 row_x1
      set row_distance [expr {abs($row_y - $y)}]
      if {$best ne "" && $row_distance >= [lindex $best 0]} {
        continue
      }
      set start [expr {$row_x0 + (max($row_x0, min($x - $width / 2, $row_x1 - $width)) - $row_x0) / $site * $site}]
      set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      for {set step 0} {$step * $site < $row_x1 - $row_x0} {incr step} {
        foreach cell_x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$cell_x < $row_x0 || $cell_x + $width > $row_x1} {
            continue
          }
          set cost [expr {$row_distance + abs($cell_x + $width / 2 - $x)}]
          if {$best ne "" && $cost >= [lindex $best 0]} {
            continue
          }
          set clear 1
          foreach span $used {
            if {$cell_x < [lindex $span 1] && $cell_x + $width > [lindex $span 0]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best [list $cost $cell_x $row_y]
          }
        }
        if {$best ne "" && $step * $site > [lindex $best 0]} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "port registers: no site for $name"
    }
    lassign $best cost cell_x row_y
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $row_y} {
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    lappend ::port_register_cells $inst
    dict lappend taken $row_y [list $cell_x [expr {$cell_x + $width}]]
    incr placed
  }
  puts "port registers: $placed cells beside the pins of $patterns"
}

# the cells go back to the placer's hands once the logic stands around them
proc release_port_registers {} {
  foreach inst $::port_register_cells {
    $inst setPlacementStatus PLACED
  }
}
