# Jericho-SCL sign-off configuration (follows the implementation)
include = "signoff/jericho_scl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/jericho_scl.v"
def = "build/final/jericho_scl.def"
gds = "build/final/jericho_scl.gds"

[[mode]]
name = "func"
sdc = ["constraints/jericho_scl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jericho_scl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains stitched after global placement"

[power]
workload = "test=workload"
