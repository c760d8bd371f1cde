set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/prc"}]
read_db $build/2_place.odb
set block [ord::get_db_block]

# ant_tvalid taken from the east edge to the same height on the west edge
set port [$block findBTerm ant_tvalid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
set west [[$block getDieArea] xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $west $bottom [expr {$west + $width}] $top
$pin setPlacementStatus PLACED

write_db $build/2_place.odb
puts "pin_edge: ant_tvalid moved to the west edge"
