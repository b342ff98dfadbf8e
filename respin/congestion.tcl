# ============================================================================
# congestion.tcl : global-route overflow before the extra iterations
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out $::env(FLOW_OUT)

# The route stage's reserves
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M5    0.15
set_global_routing_layer_adjustment M7    0.15

# The router's first pass alone, with its overflow kept and listed
file delete -force $out/congestion_first.rpt
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/congestion_first.rpt -verbose
