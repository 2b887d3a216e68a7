# the metal fix's layout: the edited database with the changed nets' new wiring spliced in
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/mfix_settings.tcl
read_def $build_dir/mfix/spliced.def

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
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

# every path through a changed net, worst first, setup at the slow corner and hold at the fast one
set channel [open $build_dir/mfix/route_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
# a net is constant when a tie cell drives it, or a gate whose inputs are all on tie cells
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc constant {net} {
  if {[tie_driven $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![tie_driven [$input getNet]])} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set rows {}
set untimed {}
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name"
  }
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner] 0]
    if {$path eq ""} {
      lappend rows [format "%-28s %-4s %-5s %9s  %s" $name $kind $corner untimed ""]
      if {![constant [$block findNet $name]]} {
        lappend untimed $name
      }
      continue
    }
    lappend rows [format "%-28s %-4s %-5s %9.1f  %s" $name $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set channel [open $reports/11_mfix_paths.rpt w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
set summary [list [string trim $setup] "hold [string trim $hold]"]
puts [join $summary \n]
set channel [open $reports/10_final_summary.rpt w]
puts $channel [join $summary \n]
close $channel
report_design_area

if {[llength $untimed]} {
  error "changed nets with no timed path: [lsort -unique $untimed]"
}
