# Hold paths at FF by cause: for each register input and SRAM input, the worst hold path split
# into launch and capture clock arrival, common path pessimism removed, clock-to-output, hold
# time, uncertainty, wire and hold-buffer delay. Writes one line per end to $HOLD_OUT.csv and a
# summary by cause to $HOLD_OUT.txt. HOLD_STAGE names the database, HOLD_MODE the constraints
# (func or shift); the routed stages read their SPEF, the others placement estimates.
source $::env(FLOW_SETUP)
set ::clock_tree_built 1
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
load_stage $stage $sdc
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set corner [lindex [sta::corners] 0]
set block [ord::get_db_block]

proc is_hold_name {name} {
  string match hold* $name
}

# the driving net of each clock pin is its leaf
proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "" }
  get_full_name $net
}

# ends: SI and D of scan flops, and SRAM inputs
set ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[regexp {^SDF[HL]x} $mname]} {
    lappend ends [list [$inst getName]/SI scan]
    lappend ends [list [$inst getName]/D register]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend ends [list [$inst getName]/[[$iterm getMTerm] getName] sram]
      }
    }
  }
}

set out [open $::env(HOLD_OUT).csv w]
puts $out "end,kind,start_kind,slack,launch_clk,capture_clk,crpr,clk_to_q,hold_time,uncertainty,wire,hold_buffers,hold_buffer_count,logic,same_leaf"
set ps 1e12
# one search for the worst hold path of every end
set kind_of [dict create]
set pins {}
foreach entry $ends {
  lassign $entry name kind
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    dict set kind_of [get_full_name $pin] $kind
    lappend pins $pin
  }
}
set path_ends [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
  -endpoint_path_count 1 -slack_max 1e30]
puts "hold paths: [llength $path_ends] paths for [llength $pins] ends"
foreach pe $path_ends {
  if {[$pe is_unconstrained]} { continue }
  set name [get_full_name [$pe pin]]
  if {![dict exists $kind_of $name]} { continue }
  set kind [dict get $kind_of $name]
  set points [$pe points]
  # points run from the start to the end; the first data point is the launching clock pin or port
  set launch_clk 0.0
  set clk_to_q 0.0
  set hold_delay 0.0
  set hold_count 0
  set logic 0.0
  set wire 0.0
  set start_kind port
  set prev_arrival ""
  set prev_pin ""
  set start [$pe startpoint]
  set start_cell [get_cells -quiet -of_objects $start]
  set launch_pin ""
  if {$start_cell ne "" && [get_full_name $start_cell] ne ""} {
    set start_kind register
    set launch_pin [get_pins -quiet [get_full_name $start_cell]/CLK]
    if {$launch_pin eq ""} {
      set launch_pin [get_pins -quiet [get_full_name $start_cell]/clk]
    }
    if {$launch_pin eq ""} {
      puts "hold paths: no clock pin on [get_full_name $start_cell] ([get_property $start_cell ref_name]), start of $name"
      continue
    }
    set vertex [lindex [$launch_pin vertices] 0]
    set launch_clk [[sta::vertex_worst_arrival_path $vertex min] arrival]
  }
  set prev_arrival $launch_clk
  set first 1
  foreach point $points {
    set p [$point pin]
    set arrival [$point arrival]
    set delay [expr {$arrival - $prev_arrival}]
    set prev_arrival $arrival
    if {$first} {
      # the launching register's clock-to-output, or the port's input delay and drive
      set clk_to_q $delay
      set first 0
      continue
    }
    if {[get_property $p direction] eq "output"} {
      if {[is_hold_name [lindex [split [get_full_name $p] /] 0]]} {
        set hold_delay [expr {$hold_delay + $delay}]
        incr hold_count
      } else {
        set logic [expr {$logic + $delay}]
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set capture_clk [$pe target_clk_arrival]
  set crpr [$pe check_crpr]
  set margin [$pe margin]
  set required [$pe data_required_time]
  set uncertainty [expr {$required - $capture_clk - $crpr - $margin}]
  set same ""
  if {$start_kind eq "register"} {
    set same [expr {[leaf_of $launch_pin] eq [leaf_of [get_pins [file dirname $name]/[expr {$kind eq "sram" ? "clk" : "CLK"}]]]}]
  }
  puts $out [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%.2f,%s" $name $kind $start_kind \
    [expr {[$pe slack] * $ps}] [expr {$launch_clk * $ps}] [expr {$capture_clk * $ps}] [expr {$crpr * $ps}] \
    [expr {$clk_to_q * $ps}] [expr {$margin * $ps}] [expr {$uncertainty * $ps}] [expr {$wire * $ps}] \
    [expr {$hold_delay * $ps}] $hold_count [expr {$logic * $ps}] $same]
}
close $out
puts "hold paths: stage $stage, mode $mode, $parasitics parasitics, [llength $ends] ends"
