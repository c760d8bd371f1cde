set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/prc"}]
read_db $build/final.odb
set block [ord::get_db_block]

# the wires of the first routed signal net between two cells
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "unrouted_net: wires of [$net getName] removed"
    break
  }
}

write_db $build/final.odb
