set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

set stage 6_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $build_dir/$stage.def
file mkdir $build_dir/reports
# the supply grid would hide the cells
save_image -width 1200 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $build_dir/reports/$stage.png
