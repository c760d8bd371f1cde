set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# typical corner, both thresholds, and the SRAMs' single view
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(POWER_SPEF)

# one workload after another, each with the activity of its own window
foreach {name activity} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $activity
  puts "WORKLOAD $name"
  report_activity_annotation
  report_power -digits 6
}
