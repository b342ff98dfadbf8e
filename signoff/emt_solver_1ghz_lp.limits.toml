# Bridgton-EMT solver partition, low-power 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
# The 900 MHz figures scaled by 1,000/900 and rounded up.
macro_mw = { fakeram7_2048x39 = 3.34, fakeram_256x128 = 2.78, fakeregfile_128x64 = 1.67, fakeram_256x64 = 1.67 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "lx_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vout_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_step_cycles"
max = 4500

[[goal]]
figure = "bench_refactor_step_cycles"
max = 9000

# Release 1.0's outline, kept so that the grade is a drop-in.
[[goal]]
figure = "die_area_um2"
min = 38950
max = 39650

# Power on the whole workload at 1,000 ps, half of release 1.2's 64.33 mW.
[[goal]]
figure = "power_mw"
max = 32.0
