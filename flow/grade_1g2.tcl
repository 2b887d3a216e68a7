# settings of the 1.2 GHz grade where they differ from the base's (settings.tcl)

# floorplan
# The grade has the base's outline: its core is 156.06 um high (289 pairs of rows) and 1.5 times as wide, whatever
# its cell area, so that the die, the memories and the pins stand where the base's do.
set fixed_core_height 156.06

# global placement
# A group of spare cells stands beside the register file and beside each unit that holds state written from it:
# the SA context unit (commands, active ANs, PN threshold), the ingress units (port enable and payload sizes), the
# reassembly manager (stream priority) and the encapsulator (descriptor writes). Patterns match register names.
set spare_groups {
  regs {^u_regs\.}
  sa {^u_sa\.}
  ingress0 {^g_port\[0\]\.u_ingress\.}
  ingress1 {^g_port\[1\]\.u_ingress\.}
  ingress2 {^g_port\[2\]\.u_ingress\.}
  ingress3 {^g_port\[3\]\.u_ingress\.}
  reasm {^u_reasm\.}
  encap {^u_encap\.}
}
# side of the square region of each group, in um
set spare_region_size 12.0

# Each group holds two changes of the metal fix's size (4 NAND2, 5 NOR2, 2 XOR2 and 3 AO22 each) and the cells
# that it lacked. The library has no two-input multiplexer, so two AO22 and two inverters stand in for two.
set spare_gates {
  INVx2_ASAP7_75t_L 6
  TIEHIx1_ASAP7_75t_L 2
  TIELOx1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 8
  NOR2x1_ASAP7_75t_L 10
  XOR2x1_ASAP7_75t_L 4
  AO22x1_ASAP7_75t_L 8
}

# spare flops of each group by clock; a reset flop takes its D from an AND2 of the clock's synchronized reset
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flops {
  regs {axi_clk 4 axi_clk_reset 2 clk_reset 2}
  sa {clk_reset 2}
  ingress0 {clk_reset 2}
  ingress1 {clk_reset 2}
  ingress2 {clk_reset 2}
  ingress3 {clk_reset 2}
  reasm {clk_reset 2}
  encap {clk_reset 2}
}
# last stage of each clock's reset synchronizer, whose QN is the active-low reset
set spare_resets {
  clk {^u_core_reset_sync\.stages\[2\]}
  axi_clk {^u_axi_reset_sync\.stages\[2\]}
}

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
