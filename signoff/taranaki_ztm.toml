# Taranaki-ZTM sign-off configuration
include = "signoff/taranaki_ztm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/taranaki_ztm.v"
def = "build/flow/8_finish.def"
gds = "build/flow/8_finish.gds"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# macros with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"
