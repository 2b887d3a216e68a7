set previous_stage 9_detail_route
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# clock match trimmed on extracted wires
# Estimates before routing make clk's long trunks slower than extraction does, and axi_clk's short ones less so, so
# each delay buffer at the root of the delayed tree takes the threshold voltage that brings the mean insertion
# delays closest at the slow corner. The flavours share one layout, so no wire moves.
read_spef $build_dir/9_detail_route.spef
set block [ord::get_db_block]
proc clock_gap {} {
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}
puts [format "before the trim: clk leads axi_clk by %.1f ps" [clock_gap]]
foreach inst [$block getInsts] {
  if {![regexp {^(axi_)?clk_delay_} [$inst getName]]} continue
  set best {}
  foreach flavour $delay_flavours {
    set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]]
    $inst swapMaster $master
    set gap [clock_gap]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $master $gap]
    }
  }
  $inst swapMaster [lindex $best 0]
  puts [format "%s: %s, clk leads axi_clk by %.1f ps" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# fill and supplies
# Plain fillers only: decap cells placed after routing can break the spacing to wires already there.
filler_placement $fill_cells
connect_supplies
check_supplies
check_placement -verbose

# The router's patches are lost once parasitics are extracted, so the layout is written first. The netlist leaves
# out fillers and taps.
write_stage 10_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/10_final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_spef $build_dir/10_final.spef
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
