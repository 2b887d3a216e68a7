set previous_stage 8_global_route
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports
file mkdir $reports

# stubs on spare outputs, where a grade plans spare groups
if {[info exists spare_groups]} {
  source $flow_dir/spare_stubs.tcl
}

detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# what the router left
set violations 0
if {[file exists $reports/9_route_drc.rpt]} {
  set channel [open $reports/9_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "router violations: $violations"

write_stage 9_detail_route
if {$violations} {
  error "the router left $violations violations, listed in $reports/9_route_drc.rpt"
}
