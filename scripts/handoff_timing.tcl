source [file join [file dirname [file normalize [info script]]] handoff_libraries.tcl]
set_thread_count $::env(THREADS)
set process $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

read_corner_libraries $process
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
read_spef $views/${top}_$process.spef

# functional constraints without the input drivers
# The model would count the clock ports' driving cell into every arc, and the chip drives them from its own tree.
set constraints $::env(HANDOFF_WORK)/timing_model_$process.sdc
write_lines $constraints [sdc_lines $views/${top}_func.sdc set_driving_cell]
read_sdc $constraints

write_timing_model -library_name $::env(DESIGN)_$process -cell_name $top $views/${top}_$process.lib
