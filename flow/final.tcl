# the hold rounds' database, or the ECO stage's that follows them in a grade
set previous_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "9_route_hold"}]
source [file join [file dirname [info script]] common.tcl]

set reports $build_dir/reports
file mkdir $reports

# fill and supplies
# Plain fillers only: decap cells placed after routing can break the spacing to wires already there.
filler_placement $fill_cells
connect_supplies
check_supplies
check_placement -verbose

# The netlist leaves out fillers and taps.
write_stage 10_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/10_final.v

# timing on the final extraction
extract_layout 10_final
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/10_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/10_final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 1 >> $reports/10_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_limits.rpt
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable negative { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
set summary [list [string trim $setup] [string trim $negative] "hold [string trim $hold]"]
puts [join $summary \n]
set channel [open $reports/10_final_summary.rpt w]
puts $channel [join $summary \n]
close $channel
report_design_area
