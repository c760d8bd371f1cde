read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# signal nets that join two or more pins and hold no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
