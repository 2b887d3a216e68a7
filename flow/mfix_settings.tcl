# metal fix
# Changed nets are routed on M2 to M5 only, so that M6, M7 and their vias stay as the ECO revision has them, and M1
# keeps its pins and the router its own pin access.
set mfix_signal_layers M2-M5

# the edit's changes, written by the netlist script
set mfix_changes $::env(BUILD_DIR)/mfix/changes.tcl
