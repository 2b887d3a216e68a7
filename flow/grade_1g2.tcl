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
# Registers on the egress port paths, in ps ahead of the mean at SS, or at SS and FF. eg_ready reaches only the
# select registers. Its window of 650 ps to 0 ps after the edge, less uncertainty and the derates of about 265 ps
# of tree at SS and 170 ps at FF, leaves their paths 104 ps at most at SS and 27 ps at least at FF where they are
# clocked on the mean at both corners. The east edge of the tree comes up to 20 ps later at FF than its place at
# SS gives (trials t5 to t8), which closes that window, so the selects hang on a buffer of their own that puts them
# 10 ps after the mean at SS and 3 ps before it at FF. An RVT buffer is 1.85 times slower at SS than at FF (BUFx4),
# the tree as a whole 1.53 times, so the selects' buffer may follow an RVT stage fed from a net higher in the tree.
# The slots only launch the outputs and stand 20 ps ahead.
set register_clock_leads {
  u_egress.slot_a_shown* {-10 3}
  u_egress.hide_a* {-10 3}
  u_egress.hide_b* {-10 3}
  u_egress.slot_a* 20
  u_egress.slot_b* 20
}
# regular threshold stages that may precede a buffer of a pair of leads
set lead_stage_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set lead_clock_buffers {
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}

# hold on extracted wires
# The hold rounds keep the base's margins, and their setup floor and aim scale with the period: at 833 ps the
# repair of hold may spend setup down to 30 ps before its last rounds.
set route_setup_floor 20
set route_setup_aim 30
set route_hold_later_port eg_ready
