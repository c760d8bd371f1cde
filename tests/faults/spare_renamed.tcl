set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/prc_1500"}]
read_db $build/final.odb
set block [ord::get_db_block]

# the first group's plain flop without the spare prefix
[$block findInst spare_g000_dff] rename g000_dff

write_db $build/final.odb
puts "spare_renamed: spare_g000_dff renamed g000_dff"
