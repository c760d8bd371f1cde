# worst setup slack of each path class of a layout, at one corner a session
#
# CLASS_CORNER: SS, TT or FF; CLASS_STAGE: the database and its SPEF (default final), or
# CLASS_ESTIMATE=1 for placement estimates; CLASS_REPORT: the table to write
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set tag $::env(CLASS_CORNER)
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "final"}]
set_thread_count $::env(THREADS)
source $::env(DESIGN_SETTINGS)

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# parasitics before the constraints, so that the port budgets count from the extracted mean
# arrival, as sign-off's timer takes them
read_db $build/$stage.odb
if {[info exists ::env(CLASS_ESTIMATE)] && $::env(CLASS_ESTIMATE)} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $build/$stage.spef
}
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_place}}]
read_sdc $::env(SDC_FUNC)

# classes by their ends, and by their starts where the ends are shared
proc data_pins {pattern} {
  get_pins -quiet -hierarchical $pattern -filter "direction == input"
}
set all_registers [all_registers -cells]
proc registers {pattern} {
  set found {}
  foreach cell $::all_registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set classes [list \
  "lane multiply"                     {} [data_pins {u_precoder.g_lane*product_iq*/D}] \
  "lane accumulate"                   {} [data_pins {u_precoder.g_lane*g_acc*value_i*/D}] \
  "weight word into the lanes"        [registers {u_precoder.u_weight_loader.weight_word*}] \
                                      [data_pins {u_precoder.g_lane*g_weight_layer*/D}] \
  "lane gate enables"                 {} [data_pins {u_precoder.g_lane*u_lane_gate*/ENA}] \
  "combiner pair sums"                {} [data_pins {u_combiner.pair2*/D}] \
  "combiner four-term sum"            {} [data_pins {u_combiner.sum3*/D}] \
  "SRAM read"                         $sram_cells {} \
  "layer words into the lanes"        [registers {u_precoder.u_layer_buffer.read_data*}] \
                                      [data_pins {u_precoder.g_lane*/D}] \
  "lanes into the output stage"       [registers {u_precoder.g_lane*}] \
                                      [data_pins {u_precoder.u_output_stage*/D}] \
  "allocation table"                  [registers {u_precoder.u_alloc_table.*}] {} \
  "lane gate enables, reset"          [registers {u_reset_sync.*}] [data_pins {u_precoder.g_lane*u_lane_gate*/ENA}] \
  "SRAM inputs"                       {} [get_pins -quiet -of_objects $sram_cells -filter "direction == input"] \
  "ready into the output registers"   [get_ports ant_tready] [data_pins {u_precoder.u_output_stage*/D}] \
  "ready into the output gate enable" [get_ports ant_tready] [data_pins {u_precoder.u_output_stage.u_out_gate*/ENA}] \
  "output registers to the ports"     {} [get_ports {ant_* layer_tready csi_tready}] \
  "beam search"                       {} [data_pins {u_beam_search.*/D}] \
  "all ends of clk"                   {} {}]

set handle [open $::env(CLASS_REPORT) w]
puts $handle "setup slack by class, $build/$stage at $tag"
puts $handle [format "%-36s %9s  %s" class slack_ps "start -> end"]
foreach {name starts ends} $classes {
  set arguments {}
  if {[llength $starts]} {
    lappend arguments -from $starts
  }
  if {[llength $ends]} {
    lappend arguments -to $ends
  }
  if {$name ne "all ends of clk" && ![llength $arguments]} {
    error "slack_classes: class '$name' matches no start or end"
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "slack_classes: class '$name' has no constrained path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $handle [format "%-36s %+9.1f  %s -> %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
puts [read [set handle [open $::env(CLASS_REPORT)]]]
close $handle
