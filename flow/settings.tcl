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

# clock tree
# Clock wires run on M4 to M7 and are estimated with M5, whose resistance is well under the platform's average.
set clock_estimate_layer M5
set clock_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# slew aim for the buffers that the flow adds to the tree, at the slow corner, well inside the specification's 60 ps
set clock_slew_target 45
# axi_clk's mean insertion delay is held within this of clk's at the slow corner (the specification allows 20 ps)
set clock_match 10
# The memories are clocked this far ahead of the flops that drive their inputs, at the slow corner (about 35 ps at the
# fast one). Their inputs need 50 ps of hold and have over 250 ps of setup slack, and their read paths gain the lead.
set memory_clock_lead 60
set setup_margin 20
# Hold on estimated wires is repaired only where it misses, as the estimates read the hold need 5 to 10 ps apart
# from extraction either way. The margin that sign-off needs is kept after routing, on extracted wires.
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# An input port buffer becomes a delay cell only where this much setup slack remains. eg_ready, whose own hold repair
# already costs setup, stays below it and is left to the repair.
set port_delay_setup_slack 100

# global routing
# The cell pins are reached on M2 and M3, which keep the platform's quarter of their tracks for pin access. The
# layers above carry only wires and vias, so a tenth is held back there, which clears the crowding in the middle band.
set routing_adjustments {M2-M3 0.25 M4-M7 0.10}

# hold on extracted wires
# The router's timer on the sign-off extraction reads hold at FF within 1 ps of sign-off at 95% of the endpoints
# that come within 30 ps of a miss, so 4 ps in the flow keeps sign-off above 3 ps. A chain of hold buffers goes
# only where its endpoints keep the margin and the guard without it, since the rerouted net reads a little apart.
set route_hold_margin 4
set route_hold_guard 3
set route_hold_rounds 4
# setup at SS that the hold work after routing must leave, and that its repair keeps where it can
set route_setup_floor 45
set route_setup_aim 60
# setup slack at SS that a register must keep on every pin to take the regular threshold voltage
set register_setup_slack 100

# threshold voltages that the clock delay buffers may take in the trim after routing
set delay_flavours {L SL R}

# fill, of each threshold voltage, so that a gap takes the implant of the cells beside it
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
