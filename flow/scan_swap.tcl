set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x([1-4])_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive vt]} {
    continue
  }
  # the scan twins have only QN, as the QN flops do, so those keep their function as they are,
  # and a Q flop gets an inverter behind its QN
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_unread"]
  }
  if {$output eq "QN"} {
    [$flop findITerm QN] connect $output_net
  } else {
    set inverse_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverse_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q"]
    [$inverter findITerm A] connect $inverse_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

global_connect
puts "scan swap: $swapped flops swapped, $inverted of them with an output inverter"
