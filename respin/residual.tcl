# ============================================================================
# residual.tcl : router's hold slack of every end at FF
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out $::env(FLOW_OUT)

# Parasitics and port reference
extract_layout $out/final.spef

if {[info exists ::env(FLOW_HOLD_PORT_REFERENCE)] && $::env(FLOW_HOLD_PORT_REFERENCE) eq "1"} {
    source $::env(FLOW_DIR)/port_reference.tcl
}

# Hold of each end, both modes
foreach {mode scene} {func ff shift ff_shift} {
    report_checks -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 > $out/hold_$mode.rpt
}
write_summary $out/summary.rpt
