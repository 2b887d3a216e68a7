# settings of the 1.2 GHz grade where they differ from the base's (settings.tcl)

# floorplan
# The grade has the base's outline: its core is 156.06 um high (289 pairs of rows) and 1.5 times as wide, whatever
# its cell area, so that the die, the memories and the pins stand where the base's do.
set fixed_core_height 156.06

# clock tree
# Port budgets count from the mean clock arrival, and the 5% derates take a tenth of the insertion delay from
# every port path. The super-low threshold buffers shorten the tree by about a fifth.
set clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Registers on the egress port paths, in ps ahead of the mean at SS. The registers that take eg_ready sit on the
# mean, where eg_ready's window of 650 ps to 0 ps after the edge leaves its paths 52 to 104 ps at SS, and the
# slots, which only launch the eg_ outputs, 20 ps ahead. Without this the tree clocks the east edge up to 50 ps
# after the mean (trial t3), where eg_ready misses hold at FF by more than setup at SS leaves for delay.
set register_clock_leads {
  u_egress.slot_a* 20
  u_egress.slot_b* 20
  u_egress.show_a* 0
  u_egress.show_b* 0
  u_egress.slot_a_shown* 0
  u_egress.ready_seen* 0
  u_egress.terminate_pending* 0
}

# hold on extracted wires
# The hold rounds keep the base's margins, and their setup floor and aim scale with the period: at 833 ps the
# repair of hold may spend setup down to 30 ps before its last rounds.
set route_setup_floor 20
set route_setup_aim 30
