include = "signoff/camera_bridge_1g2.limits.toml"
design = "grade/camera_bridge_1g2.json"

# the 1.2 GHz grade: the base's RTL laid out anew at 833.3 ps, on the base's outline and pins
[vars]
build = "build/camera_bridge_1g2"

[files]
synth = "$build/synth/camera_bridge.v"
def = "$build/10_final.def"
gds = "$build/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/camera_bridge_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camera_bridge_shift.sdc"]

# The grade stands in the base's slot of the chip: ports, pin places and order, and the outline are the base's.
[frozen]
start = "build/camera_bridge/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces the 1.0 GHz part in the same slot of the same chip, so its outline and pins are the base revision's"

# the grade's hold floor at FF, in both modes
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
[[fault]]
name = "spare_stub_removed"
build = "python3 tests/faults/damage_def.py build/camera_bridge_1g2/10_final.def remove_stub"
command = "make REVISION=1g2 -o final spare_check"
says = "has no M2 access"
needs = ["build/camera_bridge_1g2/10_final.def"]

# the capture stage's stop: a select register's data input that reads a net outside its cone
[[fault]]
name = "capture_other_form"
build = "make REVISION=1g2 capture_form_fault"
command = "rm -f build/camera_bridge_1g2/stamps/port_eco && make REVISION=1g2 THREADS=8 -o route_hold port_eco || { tail -n 3 build/camera_bridge_1g2/logs/grade_port_eco.log; exit 1; }"
says = "is no two-input gate of eg_ready and a side net"
needs = ["build/camera_bridge_1g2/9_route_hold.odb"]
