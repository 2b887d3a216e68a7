source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
set_thread_count $::env(THREADS)
set mode $::env(HANDOFF_MODE)

# all three corners, so that the reference pins suit each
define_corners slow typical fast
foreach corner {slow typical fast} process {SS TT FF} {
  read_corner_libraries $process $corner
}
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
foreach corner {slow typical fast} process {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_DIR)/${top}_$process.spef
}

# a mode's constraints: those the make file names for the revision, else the committed ones
proc mode_constraints {design mode} {
  set name SDC_[string toupper $mode]
  expr {[info exists ::env($name)] ? $::env($name) : "constraints/${design}_$mode.sdc"}
}

# The committed constraints count the port budgets from the registers' mean clock arrival with procedures of the
# sign-off command, which the chip does not have. Written back out of the timer, each budget names the register
# clock pin that they chose.
set ::clock_tree_built 1
read_sdc [mode_constraints $top $mode]
set_propagated_clock [all_clocks]
set constraints $::env(HANDOFF_DIR)/${top}_$mode.sdc
write_sdc $constraints

# With several corners loaded, each set_driving_cell names the slow library, which the other corners' Liberty
# lacks. The cell name alone resolves at every corner.
write_lines $constraints [lmap line [sdc_lines $constraints] {
  regsub {^(set_driving_cell) -library \S+} $line {\1}
}]
