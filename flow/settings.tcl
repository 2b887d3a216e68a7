# libraries
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* ICG*}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin_x 3.24
set core_margin_y 2.16
set ingress_strip 30.0
set macro_halo 2.0
set pair_channel 12.0
set sa_channel 13.0
set pin_escape 1.5
set macro_orientations {
  u_buf_even MY
  u_buf_odd R0
  u_desc MY
  u_sa_state R0
  u_sa_key R0
  u_egress_buf R0
}

# pins
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_south M5
set pins_west {csi0_* csi1_* csi2_* csi3_*}
set pins_east {eg_*}
set pins_south {ptp_time* rst_n clk scan_en scan_in* scan_out* axi_clk axi_rst_n s_axil_* irq}
set pins_north {}

# power grid
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# global placement
set place_density 0.55
set spare_unit {^u_sa\W}
# density of the spare region below the core's
set spare_margin 0.10
set spare_cells {
  NAND2x1_ASAP7_75t_L 20
  NOR2x1_ASAP7_75t_L 20
  XOR2x1_ASAP7_75t_L 10
  AO22x1_ASAP7_75t_L 10
  INVx2_ASAP7_75t_L 10
  BUFx2_ASAP7_75t_L 10
  SDFHx1_ASAP7_75t_L 8
}

# scan
# Balance is the largest distance of a chain's length from the mean length, over the mean.
set scan_chains 16
set scan_balance 0.10
set scan_enable_fanout 24

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
