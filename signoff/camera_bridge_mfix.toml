include = "signoff/camera_bridge.limits.toml"
name = "camera_bridge_mfix"
design = "$build/design.json"

# the metal-fix revision: the ECO revision's RTL with the patches of eco/metal_fix/ applied, wired from the ECO
# revision's routed database with its spare cells
[vars]
build = "build/camera_bridge_mfix"
tree = "build/camera_bridge_mfix/tree"

[files]
synth = "$build/synth/camera_bridge.v"
def = "$build/10_final.def"
gds = "$build/10_final.gds"

[[mode]]
name = "func"
sdc = ["$tree/constraints/camera_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/camera_bridge_shift.sdc"]

# A metal-only change: every cell of the ECO revision stays as placed, with its size and threshold voltage, fill
# and taps included. The new logic takes spare cells that stand beside u_sa, and only the changed nets are routed
# again, on M2 to M5, so the first metal, M6 and M7, the supply layers and the vias between them are held.
[frozen]
start = "build/camera_bridge_eco/10_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# The M1 mask check stands in for the frozen item layer/M1 (signoff/pending), and must fail on a via that leaves
# its pin.
[[fault]]
name = "via_off_pin"
build = "python3 tests/faults/damage_def.py build/camera_bridge_mfix/10_final.def via_off_pin mfix_read_value4"
command = "make REVISION=mfix -o mfix_layout -o synth m1_mask"
says = "lies outside every M1 pin of the net"
needs = ["build/camera_bridge_mfix/10_final.def", "build/camera_bridge_eco/10_final.def", "build/camera_bridge_mfix/10_final.gds", "build/camera_bridge_eco/10_final.gds"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the kit ships the LEF, Liberty and a model of this one
[[macro]]
name = "fakeram_256x64"
model = ["$tree/sim/fakeram_256x64.sv"]

# the kit ships only an empty stub as the model of the other two
[[macro]]
name = "fakeram7_64x256"
model = ["$tree/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$tree/sim/fakeram7_128x64.sv"]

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
