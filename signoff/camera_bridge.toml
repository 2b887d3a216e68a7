include = "signoff/camera_bridge.limits.toml"
design = "design.json"

[files]
synth = "build/camera_bridge/synth/camera_bridge.v"
def = "build/camera_bridge/10_final.def"
gds = "build/camera_bridge/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/camera_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camera_bridge_shift.sdc"]

# the kit ships the LEF, Liberty and a model of this one
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the kit ships only an empty stub as the model of the other two
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# feed points: the chip's bumps over the M9 straps, as printed by scripts/bump_sources.py from the final DEF
[power]
sources.VDD = [["M9", 22.140, 25.000], ["M9", 32.940, 25.000], ["M9", 76.140, 25.000], ["M9", 119.340, 25.000], ["M9", 130.140, 25.000], ["M9", 173.340, 25.000], ["M9", 227.340, 25.000], ["M9", 22.140, 75.000], ["M9", 32.940, 75.000], ["M9", 76.140, 75.000], ["M9", 119.340, 75.000], ["M9", 130.140, 75.000], ["M9", 173.340, 75.000], ["M9", 227.340, 75.000], ["M9", 22.140, 125.000], ["M9", 32.940, 125.000], ["M9", 76.140, 125.000], ["M9", 119.340, 125.000], ["M9", 130.140, 125.000], ["M9", 173.340, 125.000], ["M9", 227.340, 125.000]]
sources.VSS = [["M9", 49.140, 50.000], ["M9", 92.340, 50.000], ["M9", 103.140, 50.000], ["M9", 146.340, 50.000], ["M9", 157.140, 50.000], ["M9", 200.340, 50.000], ["M9", 49.140, 100.000], ["M9", 92.340, 100.000], ["M9", 103.140, 100.000], ["M9", 146.340, 100.000], ["M9", 157.140, 100.000], ["M9", 200.340, 100.000], ["M9", 49.140, 150.000], ["M9", 92.340, 150.000], ["M9", 103.140, 150.000], ["M9", 146.340, 150.000], ["M9", 157.140, 150.000], ["M9", 200.340, 150.000]]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers every access with OKAY, unmapped addresses included, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ptp_time[32]", "ptp_time[33]", "ptp_time[34]", "ptp_time[35]", "ptp_time[36]", "ptp_time[37]", "ptp_time[38]", "ptp_time[39]", "ptp_time[40]", "ptp_time[41]", "ptp_time[42]", "ptp_time[43]", "ptp_time[44]", "ptp_time[45]", "ptp_time[46]", "ptp_time[47]", "ptp_time[48]", "ptp_time[49]", "ptp_time[50]", "ptp_time[51]", "ptp_time[52]", "ptp_time[53]", "ptp_time[54]", "ptp_time[55]", "ptp_time[56]", "ptp_time[57]", "ptp_time[58]", "ptp_time[59]", "ptp_time[60]", "ptp_time[61]", "ptp_time[62]", "ptp_time[63]"]
reason = "the AVTP timestamp carries the low 32 bits of capture time plus offset, so the upper 32 bits of gPTP time reach no output and synthesis removes their registers"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is 32 bits wide and aligned, so the byte address bits [1:0] select nothing; byte lanes are chosen by wstrb"

# faults of the own checks, planted in a copy of the build
# make -o takes the layout stages as built, so that no fault reruns them
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/camera_bridge/6_place.def turn_macro u_sa_key.u_macro S"
command = "make -o place floorplan_check"
says = "u_sa_key.u_macro is R180, planned R0"
needs = ["build/camera_bridge/6_place.def", "build/camera_bridge/1_floorplan.def"]

[[fault]]
name = "north_pin"
build = "python3 tests/faults/damage_def.py build/camera_bridge/6_place.def north_pin irq"
command = "make -o place floorplan_check"
says = "irq on the north edge, planned south"
needs = ["build/camera_bridge/6_place.def", "build/camera_bridge/1_floorplan.def"]

[[fault]]
name = "chain_across_clocks"
build = "python3 tests/faults/damage_def.py build/camera_bridge/6_place.def cross_chain"
command = "make -o place floorplan_check"
says = "spans clocks ['axi_clk', 'clk']"
needs = ["build/camera_bridge/6_place.def", "build/camera_bridge/1_floorplan.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py build/camera_bridge/6_place.def slvt"
command = "make -o place vt_share"
says = "SLVT share over the limit"
needs = ["build/camera_bridge/6_place.def"]

[[fault]]
patch = "tests/faults/unreset_beat_count.patch"
command = "make fourstate"
says = "control outputs unknown"
needs = ["build/camera_bridge/synth/camera_bridge.v"]

[[fault]]
name = "netlist_flop_open"
build = "python3 tests/faults/open_netlist_pin.py build/camera_bridge/synth/camera_bridge.v u_egress.beat_count[0] D"
command = "make fourstate"
says = "control outputs unknown"
needs = ["build/camera_bridge/synth/camera_bridge.v"]

[[fault]]
name = "scan_link_open"
build = "tests/faults/break_scan_chain.sh 10_final --chain 5 --open 400"
command = "make -o final scan_shift_final THREADS=2"
says = "scan shift failed"
needs = ["build/camera_bridge/10_final.v", "build/camera_bridge/10_final.def"]

[[fault]]
name = "scan_flops_exchanged"
build = "tests/faults/break_scan_chain.sh 10_final --chain 13 --swap 200 700"
command = "make -o final scan_shift_final THREADS=2"
says = "scan shift failed"
needs = ["build/camera_bridge/10_final.v", "build/camera_bridge/10_final.def"]

[[fault]]
name = "axi_clk_insertion"
build = "python3 tests/faults/damage_def.py build/camera_bridge/10_final.def tree_flavour R axi_clk"
command = "make -o final clock_check"
says = "axi_clk's mean insertion is"
needs = ["build/camera_bridge/10_final.def", "build/camera_bridge/10_final.spef"]
