# ============================================================================
# finish.tcl : fill, finished database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out      $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each gap takes the filler of its neighbours' Vt.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect

check_placement -verbose
check_supply_pins

# ============================================================================
# Finished database
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db  $out/finish.odb
write_def $out/finish.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/finish.v

detailed_route -check_only -output_drc $out/finish_drc.rpt

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/finish.spef
read_spef  $out/finish.spef

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/finish_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/finish_electrical.rpt

write_summary $out/finish_timing.rpt
