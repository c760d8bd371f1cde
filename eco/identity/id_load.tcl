source flow/setup.tcl

# the spliced layout, read from its DEF, which keeps no dont_touch, so the spares get it again
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/m2_route.def
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![string match *_dff* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp "^${spare_prefix}g\\d+_(lo|hi)$" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "identity load: $marked spare gates and ties kept dont_touch"
write_db $build/5_eco.odb
