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
