include = "signoff/camera_bridge_tall.limits.toml"
design = "tall/camera_bridge_tall.json"

# the portrait derivative: camera_bridge's RTL with the ECO's and the metal fix's function written in, laid out at
# 1.0 GHz on a 2:3 outline with CSI-2 on the south edge and egress on the north edge
[vars]
build = "build/camera_bridge_tall"

[files]
synth = "$build/synth/camera_bridge.v"
def = "$build/10_final.def"
gds = "$build/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/camera_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camera_bridge_shift.sdc"]

# hold floor at FF, in both modes
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0027

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0027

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
sources.VDD = [["M9", 21.060, 25.000], ["M9", 31.860, 25.000], ["M9", 75.060, 25.000], ["M9", 118.260, 25.000], ["M9", 129.060, 25.000], ["M9", 21.060, 75.000], ["M9", 31.860, 75.000], ["M9", 75.060, 75.000], ["M9", 118.260, 75.000], ["M9", 129.060, 75.000], ["M9", 21.060, 125.000], ["M9", 31.860, 125.000], ["M9", 75.060, 125.000], ["M9", 118.260, 125.000], ["M9", 129.060, 125.000], ["M9", 21.060, 175.000], ["M9", 31.860, 175.000], ["M9", 75.060, 175.000], ["M9", 118.260, 175.000], ["M9", 129.060, 175.000], ["M9", 21.060, 225.000], ["M9", 31.860, 225.000], ["M9", 75.060, 225.000], ["M9", 118.260, 225.000], ["M9", 129.060, 225.000]]
sources.VSS = [["M9", 48.060, 50.000], ["M9", 102.060, 50.000], ["M9", 145.260, 50.000], ["M9", 156.060, 50.000], ["M9", 48.060, 100.000], ["M9", 102.060, 100.000], ["M9", 145.260, 100.000], ["M9", 156.060, 100.000], ["M9", 48.060, 150.000], ["M9", 102.060, 150.000], ["M9", 145.260, 150.000], ["M9", 156.060, 150.000], ["M9", 48.060, 200.000], ["M9", 102.060, 200.000], ["M9", 145.260, 200.000], ["M9", 156.060, 200.000]]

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
name = "east_pin"
build = "python3 tests/faults/damage_def.py build/camera_bridge_tall/6_place.def east_pin irq"
command = "make REVISION=tall -o place floorplan_check"
says = "irq on the east edge, planned west"
needs = ["build/camera_bridge_tall/6_place.def", "build/camera_bridge_tall/1_floorplan.def"]

[[fault]]
name = "spare_stub_removed"
build = "python3 tests/faults/damage_def.py build/camera_bridge_tall/10_final.def remove_stub"
command = "make REVISION=tall -o final spare_check"
says = "has no M2 access"
needs = ["build/camera_bridge_tall/10_final.def"]
