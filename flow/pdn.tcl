set previous_stage 2_scan_swap
source [file join [file dirname [info script]] common.tcl]

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Rails on M1 and M2, sparse M5 straps, and M6 and M7 straps at one pitch so that the memories' current reaches M7
# within half a pitch. M8 and M9 carry only power and take the bumps. The bump rows of each rail are 50 um apart, so
# the mesh carries each bump's current up to 50 um: M8 is as wide as its wide-metal spacing allows at half the pitch,
# and M9 is widened to 4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.4 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, joined from M5 straps to their M4 supply pins
# The grid's halo is half the row halo, so that the core straps still reach the rails beside each memory.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

write_stage 3_pdn
