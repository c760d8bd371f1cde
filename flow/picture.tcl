set platform $::env(PLATFORM_DIR)
foreach file [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# supply nets, upper metal and cell internals would hide the placement
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M5" false
  "Layers/M6" false
  "Layers/M7" false
  "Layers/V5" false
  "Layers/V6" false
  "Instances/Physical/*" false
  "Misc/Instances/Pins" false
} {
  lappend options -display_option [list $control $value]
}
# um per pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
