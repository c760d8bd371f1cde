source flow/setup.tcl

# A scratch session routes the changed nets alone. On a routed database the router may move
# neighbours and clock trunks whatever their wire type, so every other net becomes special with
# its shapes as special wires, which the router keeps. The changed nets' wiring is spliced into
# the layout afterwards. The session reads the changed layout's DEF; a session from the
# database was not tried.
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/m1_netlist.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $build/id_nets.txt]
while {[gets $list name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $list

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        odb::dbSBox_create $special $via $via_x $via_y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "identity route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc $build/m2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $build/m2_scratch.def
