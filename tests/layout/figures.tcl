source $::env(FLOW_SETUP)
set ::clock_tree_built 1
# the final layout by default; FIGURES_STAGE names an earlier database, timed from its SPEF
# where it has one and from placement estimates otherwise
set stage final
if {[info exists ::env(FIGURES_STAGE)]} {
  set stage $::env(FIGURES_STAGE)
}
load_stage $stage
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# cells by threshold, and the area they and the macros take of the core
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts "FIGURE cells $cells"
puts [format "FIGURE slvt_share_pct %.2f" [expr {100.0 * $slvt_cells / $cells}]]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# skew between launching and capturing registers for setup at SS and hold at FF, without
# uncertainty, and the insertion delay at the register and SRAM clock pins, derates included.
# The constraints drive each clock port from a BUFx4, so the insertion delay counts that buffer
# into the pin, unlike the timing views and the integration notes, which start at the pin.
foreach {corner tag check} {slow ss -setup fast ff -hold} {
  foreach clock {clk ring_clk} {
    with_output_to_variable skew_report {report_clock_skew $check -clock $clock -corner $corner -digits 2}
    if {![regexp {(-?[\d.]+) source latency.*?(-?[\d.]+) target latency.*?(-?[\d.]+) CRPR} $skew_report \
          -> source target crpr]} {
      error "no skew reported for $clock at $corner"
    }
    puts [format "FIGURE clock_skew_%s_%s_ps %.2f" $clock $tag [expr {$source + $target + $crpr}]]

    with_output_to_variable latency_report {report_clock_latency -clock $clock -corner $corner -digits 2}
    if {![regexp {(-?[\d.]+)\s+(-?[\d.]+) latency} $latency_report -> earliest latest]} {
      error "no latency reported for $clock at $corner"
    }
    puts [format "FIGURE clock_insertion_bufx4_min_%s_%s_ps %.2f" $clock $tag $earliest]
    puts [format "FIGURE clock_insertion_bufx4_max_%s_%s_ps %.2f" $clock $tag $latest]
  }
}

# hold buffers by cause, and the area they take. a chain of hold buffers is followed to the pins
# it feeds: an SRAM input, a scan input of a register (shift mode), or a register fed from an
# input port, which the zero minimum input delay leaves without hold time
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_hold $sink]} {
      lappend ends {*}[chain_ends $sink]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      return cell
    }
    set inst $driver
  }
  return cell
}

set hold_count [dict create sram 0 scan 0 port 0 register 0]
set hold_area [dict create sram 0.0 scan 0.0 port 0.0 register 0.0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cause register
  foreach end [chain_ends $inst] {
    if {[string match *dbITerm* $end] && [[[$end getInst] getMaster] isBlock]} {
      set cause sram
      break
    }
    if {[string match *dbITerm* $end] && [[$end getMTerm] getName] eq "SI"} {
      set cause scan
    }
  }
  if {$cause eq "register" && [chain_source $inst] eq "port"} {
    set cause port
  }
  dict incr hold_count $cause
  dict set hold_area $cause [expr {[dict get $hold_area $cause] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
foreach cause {sram scan port register} {
  puts "FIGURE hold_buffers_$cause [dict get $hold_count $cause]"
  puts [format "FIGURE hold_buffer_area_%s_um2 %.1f" $cause [dict get $hold_area $cause]]
}
