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
sources.VDD = [["M9", 20.340, 25.000], ["M9", 31.140, 25.000], ["M9", 74.340, 25.000], ["M9", 117.540, 25.000], ["M9", 128.340, 25.000], ["M9", 171.540, 25.000], ["M9", 182.340, 25.000], ["M9", 225.540, 25.000], ["M9", 20.340, 75.000], ["M9", 31.140, 75.000], ["M9", 74.340, 75.000], ["M9", 117.540, 75.000], ["M9", 128.340, 75.000], ["M9", 171.540, 75.000], ["M9", 182.340, 75.000], ["M9", 225.540, 75.000], ["M9", 20.340, 125.000], ["M9", 31.140, 125.000], ["M9", 74.340, 125.000], ["M9", 117.540, 125.000], ["M9", 128.340, 125.000], ["M9", 171.540, 125.000], ["M9", 182.340, 125.000], ["M9", 225.540, 125.000]]
sources.VSS = [["M9", 49.140, 50.000], ["M9", 92.340, 50.000], ["M9", 103.140, 50.000], ["M9", 146.340, 50.000], ["M9", 157.140, 50.000], ["M9", 200.340, 50.000], ["M9", 49.140, 100.000], ["M9", 92.340, 100.000], ["M9", 103.140, 100.000], ["M9", 146.340, 100.000], ["M9", 157.140, 100.000], ["M9", 200.340, 100.000], ["M9", 49.140, 150.000], ["M9", 92.340, 150.000], ["M9", 103.140, 150.000], ["M9", 146.340, 150.000], ["M9", 157.140, 150.000], ["M9", 200.340, 150.000]]
