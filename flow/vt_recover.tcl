# SLVT cells back to LVT
proc recover_vt {keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set floor [sta::worst_slack -max]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base] || [regexp {^(ICG|FILLER|TAPCELL|DECAP)} $base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set slack [output_slack $inst]
    if {$clocked || $slack >= 1e9} {
      continue
    }
    lappend candidates [list $inst $master $twin $slack]
  }
  # one cell at a time from the most slack down, because swaps in batches broke long paths
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set swapped 0
  foreach entry $candidates {
    lassign $entry inst master twin
    if {[output_slack $inst] < $keep} {
      continue
    }
    $inst swapMaster $twin
    if {[output_slack $inst] < $keep} {
      $inst swapMaster $master
    } else {
      incr swapped
    }
  }
  puts [format "vt recovery: %d of %d SLVT cells to LVT, worst setup slack %.1f ps (%.1f before)" \
    $swapped [llength $candidates] [sta::worst_slack -max] $floor]
}

# worst setup slack at the outputs, ps
proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}
