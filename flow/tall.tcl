# settings of the portrait derivative where they differ from the base's (settings.tcl)

# floorplan
# The slot is 2:3, width to height. Margins in the same ratio keep the core at 2:3 too, on 40 sites and 12 rows.
set aspect_ratio 0.6666667
set core_margin_x 2.16
set core_margin_y 3.24
# the specification's die area, which the outline must keep at the target utilization
set die_area_limit 38600.0
# Each port's buffers stand in a column at the east side of the port's quarter of the core, above the ingress strip.
set ingress_strip 30.0
# share of a column channel's vertical tracks that the buses crossing it may take; the port's logic keeps the rest
set channel_track_share 0.5
set macro_orientations {
  u_buf_even R0
  u_buf_odd R0
  u_desc MY
  u_sa_state R0
  u_sa_key R0
  u_egress_buf MY
}

# pins
# Rows and M2 run east to west, so the camera and egress buses leave through the south and north edges on M5, and
# the west edge takes the register bus, time, clocks, resets and scan on M4. The scan pins stand southmost, since
# every chain starts and ends at the south end of its strip, and the clocks come just south of the descriptor
# memory, about halfway up the die, so that no register is more than about 160 um from the clock root.
set pin_layer_west M4
set pin_layer_south M5
set pin_layer_north M5
set pins_south {csi0_* csi1_* csi2_* csi3_*}
set pins_north {eg_*}
set pins_west {scan_en scan_in* scan_out* ptp_time* rst_n axi_rst_n s_axil_aw* s_axil_w* clk axi_clk s_axil_b* s_axil_ar* s_axil_r* irq}
set pins_east {}
set bus_pins_in_order 1

# global placement
# A group of spare cells stands beside the register file and beside each unit that holds state written from it,
# as in the grade's plan.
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
set spare_region_size 12.0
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
set spare_resets {
  clk {^u_core_reset_sync\.stages\[2\]}
  axi_clk {^u_axi_reset_sync\.stages\[2\]}
}

# clock tree
# The tree builder's default tree is kept. A trunk on the core's centre line (flow/clock_trunk.tcl, set by
# clock_trunk_taps, clock_trunk_buffer and clock_trunk_tap_buffer) left the bands' trees up to 317 ps apart and
# took 6.6 times the hold buffers (run r21).
