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

# ----------------------------------------------------------------------------
# Ports outside the specification's modes
# ----------------------------------------------------------------------------

# The specification budgets the functional ports in func mode and the scan
# ports in shift mode only. Every port is still timed in both modes, so the
# other mode keeps the same budgets: functional ports as in func, and the
# scan ports at the step strobes' 400 ps in func, where scan_en holds the
# chains still.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "src_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "vout_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "step_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and the scan enable are driven like every other port.
[[timing.port]]
name    = "*clk"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "*rst_n"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and enter two-stage synchronizers"
