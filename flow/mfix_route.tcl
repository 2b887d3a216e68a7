# the changed nets alone, in the scratch copy whose other wires are one fixed special net
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] mfix_settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set work $::env(BUILD_DIR)/mfix
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $work/scratch.def

set_routing_layers -signal $mfix_signal_layers
global_route -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
write_def $work/scratch_routed.def

# The held shapes are pieces of other nets' wiring, which the router sees as one net without pins, so their own
# overlaps with each other and with cell pins are reported too. Only a violation that names a routed net counts.
set channel [open $work/route_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel
set violations 0
set others 0
set channel [open $work/route_drc.rpt]
foreach entry [lrange [split [regsub -all -line {^violation type} [read $channel] \x01] \x01] 1 end] {
  # the report escapes the brackets of bus bits
  set names [lmap name [regexp -all -inline {net:\S+} $entry] { string map {\\[ [ \\] ]} [string range $name 4 end] }]
  if {[llength [lmap name $names { if {$name in $routed} { set name } else continue }]]} {
    incr violations
  } else {
    incr others
  }
}
close $channel
puts "metal fix route: $violations violations on the routed nets, $others among the held shapes and pins"
if {$violations} {
  error "the router left $violations violations on the routed nets, listed in $work/route_drc.rpt"
}
