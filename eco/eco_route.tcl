source flow/setup.tcl
set ::clock_tree_built 1
load_stage e2_shift
source eco/eco_lib.tcl
set block [ord::get_db_block]

global_route -start_incremental

# wires of the nets whose pins changed or moved go, so the router rebuilds only those
set before [read_net_pins $build/e0_nets.txt]
set rerouted {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set out [open $build/eco_nets.txt w]
puts $out [join $rerouted "\n"]
close $out
puts "eco route: [llength $rerouted] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $build/e3_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage e3_route

