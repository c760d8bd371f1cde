set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/prc_1500"}]
read_db $build/final.odb
set block [ord::get_db_block]

# input B of the first group's NAND2 taken off the group's TIELO net and left open. the database
# refuses to disconnect a pin of a dont_touch cell or net, so both flags are cleared for the edit
# and set again after it
set gate [$block findInst spare_g000_nand2x1_3]
set pin [$gate findITerm B]
set net [$pin getNet]
$gate setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$gate setDoNotTouch 1
$net setDoNotTouch 1

write_db $build/final.odb
puts "spare_tie_cut: spare_g000_nand2x1_3/B taken off [$net getName]"
