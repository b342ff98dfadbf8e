# ============================================================================
# func_1ghz.sdc : functional mode constraints of the 1.0 GHz grade
# ============================================================================
# Times in ps, loads in fF.

# ============================================================================
# Clocks
# ============================================================================

set core_period 1000
set cfg_period  5000

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup  30.0 [get_clocks clk]
set_clock_uncertainty -hold   10.0 [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold   10.0 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, which serves every corner, so they
# carry twice the derate of the kit's cells.
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ============================================================================
# Mode
# ============================================================================

# Shift enable held low: functional capture, every clock gate under its own
# enable. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# clk interface
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# line exchange
set_input_delay  {*}$core -max 600 [get_ports -filter "direction == input" lx_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" lx_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" lx_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" lx_*]

# sources and voltages
set_input_delay  {*}$core -max 500 [get_ports -filter "direction == input" {src_* vout_*}]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" {src_* vout_*}]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" {src_* vout_*}]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" {src_* vout_*}]

# step control and switch states
set_input_delay  {*}$core -max 400 [get_ports -filter "direction == input" {step_* sw_*}]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" {step_* sw_*}]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" step_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" step_*]

# core reset
set_input_delay  {*}$core 0 [get_ports rst_n]

# ============================================================================
# cfg_clk interface
# ============================================================================

set cfg [at_mean_arrival cfg_clk]

# register port
set_input_delay  {*}$cfg -max 2000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$cfg -min    0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$cfg -max 2000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg -min    0 [get_ports -filter "direction == output" reg_*]

# configuration reset
set_input_delay  {*}$cfg 0 [get_ports cfg_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 6 run on clk and chain 7 on cfg_clk. With scan_en low they carry
# no data, so they take the budgets of their clock's control ports, which
# keeps their paths short and their hold checks in place.
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max  400 $scan_inputs
set_input_delay  {*}$core -min    0 $scan_inputs
set_output_delay {*}$core -max  400 $scan_outputs
set_output_delay {*}$core -min    0 $scan_outputs
set_input_delay  {*}$cfg  -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg  -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg  -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg  -min    0 [get_ports {scan_out[7]}]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous at the pins and land only on the first stage of
# a two-stage synchronizer, so their delay is bounded by one core period and
# hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================

# clk and cfg_clk are asynchronous. Every crossing goes through a two-stage
# synchronizer or a held register of the register port handshake, so each
# path is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
