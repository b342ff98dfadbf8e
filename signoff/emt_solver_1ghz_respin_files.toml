# ============================================================================
# emt_solver_1ghz_respin_files.toml : release 1.5's files for the window runs
# ============================================================================

# Included by the window configurations of release 1.5, which take the
# grade's limits in place of the release's own.
design = "build/respin/design.json"

[files]
synth = "build/respin/flow/synth.v"
def   = "build/respin/flow/final.def"
gds   = "build/respin/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes, macros and scan, as in the release's configuration
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after placement"
