set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir [file normalize $::env(BUILD_DIR)]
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
set hidden {-display_option {Nets/Power 0} -display_option {Nets/Ground 0}}
if {![info exists ::env(PICTURE_NETS)]} {
  save_image -width 1200 {*}$hidden $build_dir/reports/$stage.png
  exit
}

# Nets to mark, one a line: the whole layout with them highlighted, and the area that holds them with only them
# drawn. This needs the GUI build, which writes a picture only of an area that it is given.
set channel [open $::env(PICTURE_NETS)]
set marked [split [string trim [read $channel]] \n]
close $channel
foreach name $marked {
  gui::highlight_net $name 0
}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
save_image -width 1200 -area $outline {*}$hidden $build_dir/reports/$stage.png
foreach name $marked {
  gui::focus_net [[ord::get_db_block] findNet $name]
}
save_image -width 1200 -area $::env(PICTURE_AREA) {*}$hidden $build_dir/reports/${stage}_marked.png
