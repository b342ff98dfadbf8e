# ============================================================================
# emt_solver_1ghz_ring.toml : sign-off of release 1.6
# ============================================================================

include = "signoff/emt_solver_1ghz_respin.limits.toml"
design  = "build/ring/design.json"

[files]
synth = "build/ring/flow/synth.v"
def   = "build/ring/flow/final.def"
gds   = "build/ring/flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.5
# ----------------------------------------------------------------------------

# Release 1.6 changes the substitution engine and is laid out anew in
# release 1.5's footprint and pins. Placement, the clock tree and routing
# are new.
[frozen]
start  = "build/respin/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a drop-in for release 1.5 at chip level"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]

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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in shift mode the resets still enter their synchronizers; scan holds no bypass around them"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req", "u_step_seq.core_ack", "u_step_seq.error", "u_step_seq.factors_valid",
          "u_step_seq.overrun", "u_step_seq.refactored", "u_step_seq.state_valid", "u_step_seq.step_busy",
          "u_inject_unit.u_line.rx_wait", "u_branch_unit.tx_wait"]
reason = "four-phase request and acknowledge, and the status levels that the front end answers from (revision 2 adds the two wait bits), each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_sync_cfg_rst.held", "u_sync_core_rst.held"]
reason = "each domain's synchronized reset state is passed to the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cross_we", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
to     = ["u_step_seq.we_r", "u_step_seq.addr_r", "u_step_seq.data_r"]
reason = "request payload, held stable by the front end until the core's acknowledge has fallen, sampled under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_step_seq.core_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data, held by the core until the request falls, sampled by the front end under the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["lx_tx_data[41]", "lx_tx_data[42]", "lx_tx_data[43]", "lx_tx_data[44]", "lx_tx_data[45]", "lx_tx_data[46]", "lx_tx_data[47]", "lx_tx_data[48]", "lx_tx_data[49]", "lx_tx_data[50]", "lx_tx_data[51]", "lx_tx_data[52]", "lx_tx_data[53]", "lx_tx_data[54]", "lx_tx_data[55]", "lx_tx_data[56]", "lx_tx_data[57]", "lx_tx_data[58]", "lx_tx_data[59]", "lx_tx_data[60]", "lx_tx_data[61]", "lx_tx_data[62]", "lx_tx_data[63]",
          "vout_data[39]", "vout_data[40]", "vout_data[41]", "vout_data[42]", "vout_data[43]", "vout_data[44]", "vout_data[45]", "vout_data[46]", "vout_data[47]", "vout_data[48]", "vout_data[49]", "vout_data[50]", "vout_data[51]", "vout_data[52]", "vout_data[53]", "vout_data[54]", "vout_data[55]", "vout_data[56]", "vout_data[57]", "vout_data[58]", "vout_data[59]", "vout_data[60]", "vout_data[61]", "vout_data[62]", "vout_data[63]"]
reason = "fields that the word formats write as zero"

[[allow]]
what   = "unread_input"
names  = ["lx_rx_data[41]", "lx_rx_data[42]", "lx_rx_data[43]", "lx_rx_data[44]", "lx_rx_data[45]", "lx_rx_data[46]", "lx_rx_data[47]", "lx_rx_data[48]", "lx_rx_data[49]", "lx_rx_data[50]", "lx_rx_data[51]", "lx_rx_data[52]", "lx_rx_data[53]", "lx_rx_data[54]", "lx_rx_data[55]", "lx_rx_data[56]", "lx_rx_data[57]", "lx_rx_data[58]", "lx_rx_data[59]", "lx_rx_data[60]", "lx_rx_data[61]", "lx_rx_data[62]", "lx_rx_data[63]",
          "src_data[39]", "src_data[40]", "src_data[41]", "src_data[42]", "src_data[43]", "src_data[44]", "src_data[45]", "src_data[46]", "src_data[47]"]
reason = "fields that the word formats ignore on read"
