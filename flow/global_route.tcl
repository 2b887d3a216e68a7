set previous_stage 7_cts
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# routing capacity
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/8_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt
connect_supplies
check_supplies
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/8_global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_global_route_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 1 >> $reports/8_global_route_hold.rpt
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable negative { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
set summary [list [string trim $setup] [string trim $negative] "hold [string trim $hold]"]
puts [join $summary \n]
set channel [open $reports/8_global_route_summary.rpt w]
puts $channel [join $summary \n]
close $channel
report_design_area

write_stage 8_global_route
