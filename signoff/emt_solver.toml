# ============================================================================
# emt_solver.toml : sign-off configuration of the solver partition
# ============================================================================

include = "signoff/emt_solver.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after placement"
