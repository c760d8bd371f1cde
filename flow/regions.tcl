proc report_regions {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set scale_x [expr {[ord::dbu_to_microns [$core dx]] / $::plan_width}]
  set scale_y [expr {[ord::dbu_to_microns [$core dy]] / $::plan_height}]
  set boxes [dict create]
  foreach {name pattern plan} $::guides {
    lassign $plan x0 y0 x1 y1
    dict set boxes $name [list \
      [expr {[$core xMin] + [ord::microns_to_dbu [expr {$x0 * $scale_x}]]}] \
      [expr {[$core yMin] + [ord::microns_to_dbu [expr {$y0 * $scale_y}]]}] \
      [expr {[$core xMin] + [ord::microns_to_dbu [expr {$x1 * $scale_x}]]}] \
      [expr {[$core yMin] + [ord::microns_to_dbu [expr {$y1 * $scale_y}]]}]]
    dict set inside $name 0
    dict set members $name 0
    dict set cell_area $name 0.0
    dict set macro_area $name 0.0
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach {name pattern plan} $::guides {
      lassign [dict get $boxes $name] x0 y0 x1 y1
      if {[$master isBlock]} {
        set overlap_x [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
        set overlap_y [expr {max(0, min($y1, [$box yMax]) - max($y0, [$box yMin]))}]
        dict set macro_area $name [expr {[dict get $macro_area $name] + [ord::dbu_to_microns $overlap_x] * [ord::dbu_to_microns $overlap_y]}]
        continue
      }
      set within [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
      if {$within} {
        dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      }
      if {[regexp $pattern [$inst getName]]} {
        dict incr members $name
        if {$within} {
          dict incr inside $name
        }
      }
    }
  }

  set handle [open $file w]
  puts $handle [format "%-14s %8s %8s %10s %8s" guide cells inside free_um2 density]
  foreach {name pattern plan} $::guides {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set free [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]] - [dict get $macro_area $name]}]
    set count [dict get $members $name]
    set share [expr {$count ? 100.0 * [dict get $inside $name] / $count : 0.0}]
    set density [expr {$free > 0 ? 100.0 * [dict get $cell_area $name] / $free : 0.0}]
    puts $handle [format "%-14s %8d %7.1f%% %10.0f %7.1f%%" $name $count $share $free $density]
  }
  close $handle
  puts [read [set handle [open $file]]]
  close $handle
}

# cell density in square bins over the core, as a table of percentages with north at the top
proc report_density {file bin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $bin]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  set cells [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          set x0 [expr {[$core xMin] + $column * $step}]
          set y0 [expr {[$core yMin] + $row * $step}]
          set overlap_x [expr {max(0, min($x0 + $step, [$box xMax]) - max($x0, [$box xMin]))}]
          set overlap_y [expr {max(0, min($y0 + $step, [$box yMax]) - max($y0, [$box yMin]))}]
          dict incr blocked "$row,$column" [expr {wide($overlap_x) * $overlap_y}]
        }
      }
      continue
    }
    set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step)}]
    set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $step)}]
    dict incr cells "$row,$column" [expr {wide([$master getWidth]) * [$master getHeight]}]
  }

  set handle [open $file w]
  puts $handle "cell density in $bin um bins, percent of the area free of macros (-- for none)"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set key "$row,$column"
      set width [expr {min($step, [$core xMax] - ([$core xMin] + $column * $step))}]
      set height [expr {min($step, [$core yMax] - ([$core yMin] + $row * $step))}]
      set free [expr {wide($width) * $height - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
      if {$free < 0.1 * $width * $height} {
        lappend line " --"
      } else {
        set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
        lappend line [format "%3.0f" [expr {100.0 * $used / $free}]]
      }
    }
    puts $handle [join $line " "]
  }
  close $handle
}
