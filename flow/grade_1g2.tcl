# settings of the 1.2 GHz grade where they differ from the base's (settings.tcl)

# floorplan
# The grade has the base's outline: its core is 156.06 um high (289 pairs of rows) and 1.5 times as wide, whatever
# its cell area, so that the die, the memories and the pins stand where the base's do.
set fixed_core_height 156.06

# clock tree
# Port budgets count from the mean clock arrival, and the 5% derates take a tenth of the insertion delay from
# every port path. The super-low threshold buffers shorten the tree by about a fifth.
set clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
