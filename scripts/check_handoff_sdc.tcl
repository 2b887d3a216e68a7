source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
set process $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set constraints [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/${top}_$::env(HANDOFF_MODE).sdc"}]

# no sourced file and no path of this machine
set faults {}
foreach line [sdc_lines $constraints] {
  if {[regexp {^\s*source\s} $line] || [regexp {(^|[\s\{"])/(opt|usr|home|tmp|var|work|root)/} $line]} {
    lappend faults "not stand-alone: $line"
  }
}

# read with the netlist and Liberty alone, where every object must resolve
read_corner_libraries $process
read_verilog $views/$top.v
link_design $top
sta::redirect_string_begin
if {[catch {read_sdc $constraints} message]} {
  lappend faults $message
}
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  # The generated clock on axi_clk has no path from clk inside the block, which the timer notes (1062).
  if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1062:} $line]} {
    lappend faults $line
  }
}

puts [join $faults \n]
puts "[file tail $constraints] at $process: [llength [all_clocks]] clocks, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
