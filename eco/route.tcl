# ============================================================================
# route.tcl : detailed route, checks and timing of the ECO layout
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out      $::env(ECO_OUT)
set platform $::env(PLATFORM_DIR)

# ============================================================================
# Route
# ============================================================================

# Only the nets that the patch stage left without wires are routed; every
# other wire stays as released unless the router must give way.
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

global_connect
check_placement -verbose
check_supply_pins

# ============================================================================
# Database
# ============================================================================

# Written before extraction, which drops the router's patches.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
write_db  $out/route.odb
write_def $out/route.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/route.v

detailed_route -check_only -output_drc $out/route_drc_final.rpt

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef  $out/route.spef

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/route_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_electrical.rpt

write_summary $out/route_timing.rpt
