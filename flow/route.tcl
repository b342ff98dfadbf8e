# ============================================================================
# route.tcl : global route, repair on its wires, detailed route
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out $::env(FLOW_OUT)

# ============================================================================
# Global route
# ============================================================================

# The detailed router closed every spot that the global router had marked
# tight at a reserve of 25%, so 20% is kept. M5 and M7, the upper vertical
# layers, are used to about 12%, so they keep less and take vertical traffic
# off M3, where the pins are reached.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M5    0.15
set_global_routing_layer_adjustment M7    0.15

file delete -force $out/route_congestion.rpt $out/route_congestion_repair.rpt $out/route_drc.rpt
global_route -guide_file $out/route.guide -congestion_report_file $out/route_congestion.rpt -verbose

# The router goes on past edges that exceed their capacity while free tracks
# remain; its report lists each one, and any stops the stage here.
proc violation_count {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}
if {[set overflow [violation_count $out/route_congestion.rpt]]} {
    error "$overflow gcell edges over capacity after global route"
}

estimate_parasitics -global_routing
write_summary $out/route_global_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/route_global_setup.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental

# scan_en is held by case analysis, which would keep its net out of the
# repair; it is let go for the repair, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup {*}$::env(FLOW_ROUTE_SETUP_OPTIONS)
repair_hold 10
detailed_placement

global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
if {[set overflow [violation_count $out/route_congestion_repair.rpt]]} {
    error "$overflow gcell edges over capacity after repair"
}

estimate_parasitics -global_routing
write_summary $out/route_repair_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules and it has no diode cell,
# so any finding here stops the run rather than going to a repair.
set antennas [check_antennas -report_file $out/route_antenna_global.rpt]
if {$antennas} {
    error "$antennas antenna violations on the global routes"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A further call goes on from the wires of the first and may open the knots
# that it left.
if {[violation_count $out/route_drc.rpt]} {
    detailed_route -output_drc $out/route_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

set antennas [check_antennas -report_file $out/route_antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations on the detailed routes"
}

check_placement -verbose
global_connect
check_supply_pins

write_db  $out/route.odb
write_def $out/route.def
