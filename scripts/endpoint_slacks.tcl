set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
foreach name {SLACKS_DEF SLACKS_SPEF SLACKS_CORNER SLACKS_MODE SLACKS_OUT} {
  if {![info exists ::env($name)]} {
    puts "endpoint slacks: FAIL: $name is not given"
    exit 1
  }
}
foreach name {SLACKS_DEF SLACKS_SPEF} {
  if {![file exists $::env($name)]} {
    puts "endpoint slacks: FAIL: no file at $::env($name)"
    exit 1
  }
}

# corners loaded: the one reported alone, as sign-off times them, or all of SLACKS_CORNERS, as the flow's stages do
set corner $::env(SLACKS_CORNER)
set corners [expr {[info exists ::env(SLACKS_CORNERS)] ? $::env(SLACKS_CORNERS) : $corner}]
if {$corner ni $corners || [llength [lsearch -all -not -regexp $corners {^(SS|TT|FF)$}]]} {
  puts "endpoint slacks: FAIL: corner $corner among $corners, each one of SS, TT and FF"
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
read_def $::env(SLACKS_DEF)

# a mode's constraints: those the make file names for the revision, else the committed ones
proc mode_constraints {design mode} {
  set name SDC_[string toupper $mode]
  expr {[info exists ::env($name)] ? $::env($name) : "constraints/${design}_$mode.sdc"}
}

# The port budgets count from the mean clock arrival, which the constraints read from the built tree, so the
# parasitics come first.
read_spef $::env(SLACKS_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints $design $::env(SLACKS_MODE)]
set_propagated_clock [all_clocks]

# one line for each endpoint: the report's end format gives pin, its cell or direction, required, arrival and slack
set channel [open $::env(SLACKS_OUT) w]
set count 0
foreach kind {max min} {
  # the command is given as a list, since the timer's redirection does not see this script's variables
  with_output_to_variable text [list report_checks -corner $corner -path_delay $kind -format end \
    -group_path_count 10000000 -endpoint_path_count 1 -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> pin required arrival slack]} {
      puts $channel "$kind\t$pin\t$slack"
      incr count
    }
  }
}
close $channel
if {!$count} {
  puts "endpoint slacks: FAIL: the timer reported no endpoint"
  exit 1
}
puts "endpoint slacks: $count endpoint slacks at $corner written to $::env(SLACKS_OUT)"
