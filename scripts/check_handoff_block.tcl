source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
source [file join [file dirname [file normalize [info script]]] handoff_probes.tcl]
set_thread_count $::env(THREADS)
set process $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_corner_libraries $process
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
read_spef $views/${top}_$process.spef
write_lines $work/probes_block.sdc [sdc_lines $views/${top}_func.sdc {set_driving_cell set_input_delay set_output_delay}]
read_sdc $work/probes_block.sdc
constrain_probes

set figures [measure_probes]
write_lines $work/probes_${process}_block.txt [lmap {name value} $figures { list $name $value }]

# ports that reach an SRAM or are reached from one without a register between
set memories [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]
if {![llength $memories]} {
  error "no SRAM found"
}
proc at_memory {pins} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string range $name 0 [string last / $name]-1] in $::memories} {
      return 1
    }
  }
  return 0
}
set through {}
foreach port [get_ports -filter "direction == output" *] {
  if {[at_memory [get_fanin -to $port -startpoints_only]]} {
    lappend through [get_full_name $port]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] in {clk axi_clk}} continue
  if {[at_memory [get_fanout -from $port -endpoints_only]]} {
    lappend through [get_full_name $port]
  }
}
puts "ports timed through an SRAM: [llength $through] of [llength [get_ports *]], [llength $memories] SRAMs [lrange $through 0 9]"
