set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/prc"}]
read_db $build/final.odb
set database [ord::get_db]
set block [ord::get_db_block]

# every second LVT logic cell onto its SLVT master, which has the same footprint. the database
# refuses to swap a dont_touch cell, such as a spare
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_L$} [$master getName] _SL name]} {
    continue
  }
  set slvt [$database findMaster $name]
  if {$slvt eq "NULL" || [incr count] % 2} {
    continue
  }
  $inst swapMaster $slvt
  incr swapped
}

write_db $build/final.odb
puts "slvt_masters: $swapped cells moved to SLVT masters"
