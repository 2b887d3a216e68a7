set previous_stage 5_scan_stitch
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# port buffers
# Every port that switches gets its own buffer, so that no port pin drives logic or a long wire directly.
buffer_ports -inputs -outputs

# electrical repair, with a buffer tree on scan enable
# The functional constraints hold scan_en at 0, and repair leaves a constant net alone, so it is freed while the
# tree is built and held again for timing repair, where its 1 GHz paths into the clock gates would be false.
unset_case_analysis [get_ports scan_en]
set_max_fanout $scan_enable_fanout [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

proc check_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [$net getITermCount]
  puts "scan_en drives $loads pins"
  if {$loads > $::scan_enable_fanout} {
    error "scan_en has no buffer tree"
  }
}
check_scan_enable

# setup repair at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup
check_scan_enable
detailed_placement
connect_supplies
check_supplies
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/6_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_place_hold.rpt
with_output_to_variable slack { report_worst_slack -max -digits 1 }
with_output_to_variable negative { report_tns -max -digits 1 }
set timing "[string trim $slack] ps, [string trim $negative] ps"
puts $timing

# utilization as planned: standard cells without taps, plus memories, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {100 * $utilization}]]
puts $summary
set channel [open $reports/6_place_summary.rpt w]
puts $channel $summary
puts $channel $timing
close $channel
report_design_area

write_stage 6_place
