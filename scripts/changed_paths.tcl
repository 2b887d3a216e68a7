set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
foreach name {PATHS_DEF PATHS_SPEF PATHS_CORNER PATHS_MODE PATHS_OUT PATHS_NETS} {
  if {![info exists ::env($name)]} {
    puts "changed paths: FAIL: $name is not given"
    exit 1
  }
}
foreach name {PATHS_DEF PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    puts "changed paths: FAIL: no file at $::env($name)"
    exit 1
  }
}

# corners loaded: the one reported alone, as sign-off times them, or all of PATHS_CORNERS, as the flow's stages do
set corner $::env(PATHS_CORNER)
set corners [expr {[info exists ::env(PATHS_CORNERS)] ? $::env(PATHS_CORNERS) : $corner}]
if {$corner ni $corners || [llength [lsearch -all -not -regexp $corners {^(SS|TT|FF)$}]]} {
  puts "changed paths: FAIL: corner $corner among $corners, each one of SS, TT and FF"
  exit 1
}
define_corners {*}$corners
foreach process $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $process $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $process $platform_dir/lib/NLDM/$master.lib
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PATHS_DEF)

# The port budgets count from the mean clock arrival, which the constraints read from the built tree, so the
# parasitics come first.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$::env(PATHS_MODE).sdc
set_propagated_clock [all_clocks]

# the worst path through each net, setup at a slow corner and hold at a fast one
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $::env(PATHS_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(PATHS_OUT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "changed paths: FAIL: no net $name"
    exit 1
  }
  set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    puts $out [join [list $name $kind untimed - -] \t]
    continue
  }
  puts $out [join [list $name $kind [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $out
puts "changed paths: [llength $names] nets at $corner written to $::env(PATHS_OUT)"
