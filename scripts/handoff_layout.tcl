source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
set views $::env(HANDOFF_DIR)

# abstract
# The chip must route no signal over the block. Shapes grown by the default factor leave gaps on M7, so the
# layers in use are closed over the whole block unless the make include gives the router's own options.
set options [expr {[info exists ::env(HANDOFF_ABSTRACT_OPTIONS)] ? $::env(HANDOFF_ABSTRACT_OPTIONS) : "-bloat_occupied_layers"}]
write_abstract_lef {*}$options $views/$top.lef

# netlists
# The plain netlist is for simulation and timing and leaves out the cells without logic. The power netlist is
# for LVS and holds every cell with its supply pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_power.v

# parasitics: the final stage's extraction, made by the sign-off extractor
# The kit has one set of extraction rules with a single model, so the SPEF of every corner comes from one extraction.
set spef [file rootname $::env(HANDOFF_DB)].spef
if {![file exists $spef]} {
  error "no extraction at $spef"
}
foreach process {SS TT FF} {
  file copy -force $spef $views/${top}_$process.spef
}
