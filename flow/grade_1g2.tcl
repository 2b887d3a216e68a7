# settings of the 1.2 GHz grade where they differ from the base's (settings.tcl)

# floorplan
# The grade has the base's outline: its core is 156.06 um high (289 pairs of rows) and 1.5 times as wide, whatever
# its cell area, so that the die, the memories and the pins stand where the base's do.
set fixed_core_height 156.06
