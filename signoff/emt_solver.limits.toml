# Bridgton-EMT solver partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.5, fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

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

# Outline at 54% utilization of the frozen netlist's placed area (about
# 21,220 um2 of cells, taps and macros before the clock tree): 53.5% to 54.5%.
[[goal]]
figure = "die_area_um2"
min = 38950
max = 39650
