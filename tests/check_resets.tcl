source [file join [file dirname [info script]] .. flow setup.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
load_stage $stage $::env(SDC_FUNC)

set passed 0
set failed 0

proc check {name condition detail} {
  if {$condition} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

# In functional mode each reset may reach only the clear pins of its own synchronizer, and every
# such path must carry its bound. Unconstrained paths are searched too, so that a path which the
# constraints miss still shows. The required time of a bounded path also holds the recovery time
# of its flop, so it may differ from the bound by up to 25 ps (11 to 18 ps in runs 7 and 9). A bound
# left at another period's value differs by 43 ps or more.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

foreach {port synchronizer bound} [list rst_n u_reset_sync [expr {$period_ps - 285}] ring_rst_n u_ring_reset_sync 7715] {
  set paths [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set ends {}
  set stray {}
  set unbounded {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $ends} {
      lappend ends $pin
    }
    if {![dict exists $async_pins $pin] || ![string match "$synchronizer.*" $pin]} {
      lappend stray $pin
    }
    set required [get_property $path required]
    if {$required eq "" || $required eq "INF" || abs($required - $bound) > 25} {
      lappend unbounded "$pin (required $required)"
    }
  }
  check "$port endpoints" [expr {[llength $ends] >= 2 && [llength $stray] == 0}] \
    "[llength $ends] endpoints, [llength $stray] outside the clear pins of $synchronizer: [lrange $stray 0 4]"
  check "$port bound" [expr {[llength $paths] > 0 && [llength $unbounded] == 0}] \
    "[expr {[llength $paths] - [llength $unbounded]}] of [llength $paths] paths bounded to $bound ps: [lrange $unbounded 0 4]"
  puts "FIGURE ${port}_endpoints [llength $ends]"
}

puts "check_resets: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
