source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
source [file join [file dirname [file normalize [info script]]] handoff_probes.tcl]
set process $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set top $::env(HANDOFF_TOP)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$views/${top}_$process.lib"}]
# allowed difference, in ps
set tolerance 2.0

# a top level with the model as its only cell, its ports taken from the netlist
set declarations {}
set names {}
set channel [open $views/$top.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
set connections [lmap name $names { string cat . $name ( $name ) }]
write_lines $work/${top}_wrapper.v [list "module ${top}_wrapper ([join $names {, }]);" {*}$declarations \
  "  $top block ([join $connections {, }]);" endmodule]

read_liberty $model
read_verilog $work/${top}_wrapper.v
link_design ${top}_wrapper

# The memories' own derates are inside the model already.
set kept [sdc_lines $views/${top}_func.sdc {set_driving_cell set_input_delay set_output_delay}]
write_lines $work/probes_model.sdc [lsearch -all -inline -not $kept {*get_lib_cells*}]
read_sdc $work/probes_model.sdc
constrain_probes

# against the block's own timing at the same corner
set figures [measure_probes]
set channel [open $work/probes_${process}_block.txt]
set block [read $channel]
close $channel
set misses 0
puts [format "%-28s %10s %10s %8s" "$process figure" block model diff]
dict for {name value} $block {
  if {![dict exists $figures $name]} {
    puts "$name: not measured through the model"
    incr misses
    continue
  }
  set difference [expr {[dict get $figures $name] - $value}]
  puts [format "%-28s %10.1f %10.1f %8.1f" $name $value [dict get $figures $name] $difference]
  if {abs($difference) > $tolerance} {
    incr misses
  }
}
if {$misses} {
  puts "model of $process: $misses figures differ from the block's by more than $tolerance ps"
  exit 1
}
puts "model of $process: every figure within $tolerance ps of the block's"
