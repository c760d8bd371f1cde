set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# the design's settings, release 1.1's unless a grade's are named
set settings_file settings/prc.tcl
if {[info exists ::env(DESIGN_SETTINGS)]} {
  set settings_file $::env(DESIGN_SETTINGS)
}
source $settings_file

# SS for setup and FF for hold, each with LVT and SLVT, as synthesis mixes them. the SRAMs have
# one view only, so both corners read it
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  # a timing view is written in a session with its own corner alone
  set corner_tags [list $::env(VIEW_CORNER) [dict get $corner_tags $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach vt {LVT SLVT} {
    foreach file [list \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]

# the platform bars the weak and fractional drives. the hold buffers (HB*xp67) are freed again,
# because each one does the work of several plain buffers on a hold path
set_dont_use $layout_dont_use
unset_dont_use $layout_freed

# The DC clock gates need 60 to 70 ps of enable setup at SS, against 35 to 45 ps for ICGx1 to
# ICGx5. The output gate's enable comes from ant_tready, and the sizer's choice of ICGx8DC cost
# that path 23 ps.
set_dont_use $clock_gates_kept_out

proc load_stage {stage {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  read_db $::build/$stage.odb
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}
